// SSB capture and its sequencing. After cap_start the next 1,078 inputs are taken
// as four symbols of 256 samples with the cyclic prefix of 18 dropped between
// them, and written to u_cap0 (symbols 0, 1) and u_cap1 (symbols 2, 3). Each symbol
// is then copied to u_fft in bit-reversed order, transformed, and its subcarriers
// -119..120 written back as REs 0..239. Last, the SSS or the DMRS search of the
// pass runs on the REs, and cap_done reports the end of the burst.
module ssb_capture (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  input  logic in_valid,
  input  logic signed [11:0] in_i,
  input  logic signed [11:0] in_q,
  input  logic cap_start,
  input  logic cap_pass,
  input  logic cap_first,
  input  logic cap_last,
  input  logic [1:0] nid2,
  input  logic [9:0] cell_id,
  output logic cap_busy,
  output logic cap_done,
  output logic [9:0] sss_cell_id,
  output logic sss_valid,
  output logic [2:0] ssb_index,
  output logic ssb_valid,
  output logic cap0_cs,
  output logic cap0_we,
  output logic [3:0] cap0_wmask,
  output logic [8:0] cap0_addr,
  output logic [31:0] cap0_wdata,
  input  logic [31:0] cap0_rdata,
  output logic cap1_cs,
  output logic cap1_we,
  output logic [3:0] cap1_wmask,
  output logic [8:0] cap1_addr,
  output logic [31:0] cap1_wdata,
  input  logic [31:0] cap1_rdata,
  output logic comb_cs,
  output logic comb_we,
  output logic [3:0] comb_wmask,
  output logic [8:0] comb_addr,
  output logic [31:0] comb_wdata,
  input  logic [31:0] comb_rdata,
  output logic fft_cs0,
  output logic fft_we0,
  output logic [3:0] fft_wmask0,
  output logic [7:0] fft_addr0,
  output logic [31:0] fft_wdata0,
  /* verilator lint_off UNUSEDSIGNAL */
  // port 0 of u_fft only writes
  input  logic [31:0] fft_rdata0,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic fft_cs1,
  output logic fft_clk_en0,
  output logic fft_clk_en1,
  output logic [7:0] fft_addr1,
  input  logic [31:0] fft_rdata1
);

  localparam logic [8:0] SYMBOL_LAST = 9'd273;
  localparam logic [7:0] RE_LAST = 8'd239;
  localparam logic [7:0] LOWEST_SUBCARRIER_BIN = 8'd137;

  typedef enum logic [2:0] {
    IDLE,
    ARMED,
    CAPTURE,
    COPY_IN,
    TRANSFORM,
    COPY_OUT,
    SEARCH,
    FINISH
  } state_t;

  state_t state;
  logic pass;
  logic first_burst;
  logic last_burst;
  logic [1:0] root;
  logic [9:0] pass_cell_id;
  logic [1:0] symbol;
  logic [8:0] position;
  logic issuing;
  logic [7:0] issue_index;
  logic [7:0] arrival_index;
  logic [2:0] pipe;
  logic pipe_empty;
  logic sample_taken;

  logic own_cap0_cs;
  logic own_cap1_cs;
  logic own_cap_we;
  logic [8:0] own_cap_address;
  logic [31:0] own_cap_wdata;
  logic own_load_valid;
  logic [7:0] own_load_address;
  logic [31:0] own_load_data;
  logic own_fetch_valid;
  logic [7:0] own_fetch_address;
  logic own_transform_start;
  logic search_start;

  logic engine_done;
  logic load_valid;
  logic [7:0] load_address;
  logic [31:0] load_data;
  logic fetch_valid;
  logic [7:0] fetch_address;

  logic sss_done;
  logic sss_decided;
  logic [9:0] sss_result;
  logic sss_cap_cs;
  logic [8:0] sss_cap_address;
  logic sss_comb_cs;
  logic sss_comb_we;
  logic [8:0] sss_comb_address;
  logic [31:0] sss_comb_wdata;
  logic sss_transform_start;
  logic sss_load_valid;
  logic [7:0] sss_load_address;
  logic [31:0] sss_load_data;
  logic sss_fetch_valid;
  logic [7:0] sss_fetch_address;

  logic dmrs_done;
  logic dmrs_decided;
  logic [2:0] dmrs_result;
  logic dmrs_cap0_cs;
  logic dmrs_cap1_cs;
  logic [8:0] dmrs_cap_address;
  logic dmrs_comb_cs;
  logic dmrs_comb_we;
  logic [8:0] dmrs_comb_address;
  logic [31:0] dmrs_comb_wdata;

  logic searching;
  logic search_done;

  function automatic logic [7:0] bit_reverse(input logic [7:0] value);
    logic [7:0] reversed;
    for (int i = 0; i < 8; i++) begin
      reversed[i] = value[7 - i];
    end
    return reversed;
  endfunction

  assign pipe_empty = (pipe == '0);
  assign searching = (state == SEARCH);
  assign search_done = pass ? dmrs_done : sss_done;
  assign sample_taken = in_valid && (state == ARMED || state == CAPTURE);

  // sequence
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      pass <= 1'b0;
      first_burst <= 1'b0;
      last_burst <= 1'b0;
      root <= 2'd0;
      pass_cell_id <= 10'd0;
      symbol <= 2'd0;
      position <= 9'd0;
      issuing <= 1'b0;
      issue_index <= 8'd0;
      own_transform_start <= 1'b0;
      search_start <= 1'b0;
      cap_busy <= 1'b0;
      cap_done <= 1'b0;
    end else begin
      own_transform_start <= 1'b0;
      search_start <= 1'b0;
      cap_done <= 1'b0;
      if (issuing) begin
        issue_index <= issue_index + 8'd1;
      end
      case (state)
        IDLE: begin
          if (cap_start) begin
            pass <= cap_pass;
            first_burst <= cap_first;
            last_burst <= cap_last;
            root <= nid2;
            pass_cell_id <= cell_id;
            symbol <= 2'd0;
            position <= 9'd0;
            cap_busy <= 1'b1;
            state <= ARMED;
          end
        end
        ARMED, CAPTURE: begin
          if (sample_taken) begin
            state <= CAPTURE;
            if (position == SYMBOL_LAST) begin
              position <= 9'd0;
              symbol <= symbol + 2'd1;
            end else begin
              position <= position + 9'd1;
            end
            if (symbol == 2'd3 && position == 9'd255) begin
              symbol <= 2'd0;
              state <= COPY_IN;
              issuing <= 1'b1;
              issue_index <= 8'd0;
            end
          end
        end
        COPY_IN: begin
          if (issue_index == 8'd255) begin
            issuing <= 1'b0;
          end
          if (!issuing && pipe_empty) begin
            own_transform_start <= 1'b1;
            state <= TRANSFORM;
          end
        end
        TRANSFORM: begin
          if (engine_done) begin
            state <= COPY_OUT;
            issuing <= 1'b1;
            issue_index <= 8'd0;
          end
        end
        COPY_OUT: begin
          if (issuing && issue_index == RE_LAST) begin
            issuing <= 1'b0;
          end
          if (!issuing && pipe_empty) begin
            symbol <= symbol + 2'd1;
            if (symbol == 2'd3) begin
              search_start <= 1'b1;
              state <= SEARCH;
            end else begin
              state <= COPY_IN;
              issuing <= 1'b1;
              issue_index <= 8'd0;
            end
          end
        end
        SEARCH: begin
          if (search_done) begin
            state <= FINISH;
          end
        end
        default: begin
          cap_busy <= 1'b0;
          cap_done <= 1'b1;
          state <= IDLE;
        end
      endcase
    end
  end

  // results
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sss_cell_id <= 10'd0;
      sss_valid <= 1'b0;
      ssb_index <= 3'd0;
      ssb_valid <= 1'b0;
    end else begin
      if (state == IDLE && cap_start && cap_first) begin
        sss_valid <= 1'b0;
        ssb_valid <= 1'b0;
      end
      if (state == SEARCH && search_done && !pass && sss_decided) begin
        sss_cell_id <= sss_result;
        sss_valid <= 1'b1;
      end
      if (state == SEARCH && search_done && pass && dmrs_decided) begin
        ssb_index <= dmrs_result;
        ssb_valid <= 1'b1;
      end
    end
  end

  // read tags, bit k set k cycles after a copy request
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pipe <= '0;
      arrival_index <= 8'd0;
    end else begin
      pipe <= {pipe[1:0], issuing && (state == COPY_IN || state == COPY_OUT)};
      if (issuing && issue_index == 8'd0) begin
        arrival_index <= 8'd0;
      end else if (pipe[2]) begin
        arrival_index <= arrival_index + 8'd1;
      end
    end
  end

  // own capture memory requests: raw samples, copy-in reads, RE write-back
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      own_cap0_cs <= 1'b0;
      own_cap1_cs <= 1'b0;
      own_cap_we <= 1'b0;
      own_load_valid <= 1'b0;
      own_fetch_valid <= 1'b0;
    end else begin
      own_cap0_cs <= 1'b0;
      own_cap1_cs <= 1'b0;
      own_cap_we <= 1'b0;
      if (sample_taken && position < 9'd256) begin
        own_cap0_cs <= ~symbol[1];
        own_cap1_cs <= symbol[1];
        own_cap_we <= 1'b1;
      end
      if (state == COPY_IN && issuing) begin
        own_cap0_cs <= ~symbol[1];
        own_cap1_cs <= symbol[1];
      end
      if (state == COPY_OUT && pipe[2]) begin
        own_cap0_cs <= ~symbol[1];
        own_cap1_cs <= symbol[1];
        own_cap_we <= 1'b1;
      end
      own_load_valid <= state == COPY_IN && pipe[2];
      own_fetch_valid <= state == COPY_OUT && issuing;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      own_cap_address <= 9'd0;
      own_cap_wdata <= 32'd0;
      own_load_address <= 8'd0;
      own_load_data <= 32'd0;
      own_fetch_address <= 8'd0;
    end else begin
      if (state == COPY_OUT) begin
        own_cap_address <= {symbol[0], arrival_index};
      end else if (state == COPY_IN) begin
        own_cap_address <= {symbol[0], issue_index};
      end else begin
        own_cap_address <= {symbol[0], position[7:0]};
      end
      if (state == COPY_OUT && pipe[2]) begin
        own_cap_wdata <= fft_rdata1;
      end else if (sample_taken) begin
        own_cap_wdata <= {{4{in_i[11]}}, in_i, {4{in_q[11]}}, in_q};
      end
      if (state == COPY_IN && pipe[2]) begin
        own_load_data <= symbol[1] ? cap1_rdata : cap0_rdata;
      end
      own_load_address <= bit_reverse(arrival_index);
      own_fetch_address <= issue_index + LOWEST_SUBCARRIER_BIN;
    end
  end

  // capture memory ports
  assign cap0_cs = own_cap0_cs | sss_cap_cs | dmrs_cap0_cs;
  assign cap0_we = own_cap_we;
  assign cap0_wmask = 4'hf;
  assign cap0_addr = searching ? (pass ? dmrs_cap_address : sss_cap_address) : own_cap_address;
  assign cap0_wdata = own_cap_wdata;
  assign cap1_cs = own_cap1_cs | sss_cap_cs | dmrs_cap1_cs;
  assign cap1_we = own_cap_we;
  assign cap1_wmask = 4'hf;
  assign cap1_addr = cap0_addr;
  assign cap1_wdata = own_cap_wdata;

  // combining memory port
  assign comb_cs = sss_comb_cs | dmrs_comb_cs;
  assign comb_we = pass ? dmrs_comb_we : sss_comb_we;
  assign comb_wmask = 4'hf;
  assign comb_addr = pass ? dmrs_comb_address : sss_comb_address;
  assign comb_wdata = pass ? dmrs_comb_wdata : sss_comb_wdata;

  // u_fft access outside the transform
  assign load_valid = own_load_valid | sss_load_valid;
  assign load_address = searching ? sss_load_address : own_load_address;
  assign load_data = searching ? sss_load_data : own_load_data;
  assign fetch_valid = own_fetch_valid | sss_fetch_valid;
  assign fetch_address = searching ? sss_fetch_address : own_fetch_address;

  fft_engine u_fft_engine (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .start(own_transform_start | sss_transform_start),
    .hadamard(searching),
    .done(engine_done),
    .load_valid(load_valid),
    .load_address(load_address),
    .load_data(load_data),
    .fetch_valid(fetch_valid),
    .fetch_address(fetch_address),
    .fft_cs0(fft_cs0),
    .fft_we0(fft_we0),
    .fft_wmask0(fft_wmask0),
    .fft_addr0(fft_addr0),
    .fft_wdata0(fft_wdata0),
    .fft_cs1(fft_cs1),
    .fft_clk_en0(fft_clk_en0),
    .fft_clk_en1(fft_clk_en1),
    .fft_addr1(fft_addr1),
    .fft_rdata1(fft_rdata1)
  );

  sss_search u_sss_search (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .start(search_start && !pass),
    .first(first_burst),
    .last(last_burst),
    .nid2(root),
    .done(sss_done),
    .decided(sss_decided),
    .cell_id(sss_result),
    .cap_cs(sss_cap_cs),
    .cap_address(sss_cap_address),
    .pss_data(cap0_rdata),
    .sss_data(cap1_rdata),
    .comb_cs(sss_comb_cs),
    .comb_we(sss_comb_we),
    .comb_address(sss_comb_address),
    .comb_wdata(sss_comb_wdata),
    .comb_rdata(comb_rdata),
    .transform_start(sss_transform_start),
    .transform_done(engine_done),
    .load_valid(sss_load_valid),
    .load_address(sss_load_address),
    .load_data(sss_load_data),
    .fetch_valid(sss_fetch_valid),
    .fetch_address(sss_fetch_address),
    .fetch_data(fft_rdata1)
  );

  dmrs_search u_dmrs_search (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .start(search_start && pass),
    .first(first_burst),
    .last(last_burst),
    .cell_id(pass_cell_id),
    .done(dmrs_done),
    .decided(dmrs_decided),
    .ssb_index(dmrs_result),
    .cap0_cs(dmrs_cap0_cs),
    .cap1_cs(dmrs_cap1_cs),
    .cap_address(dmrs_cap_address),
    .cap0_data(cap0_rdata),
    .cap1_data(cap1_rdata),
    .comb_cs(dmrs_comb_cs),
    .comb_we(dmrs_comb_we),
    .comb_address(dmrs_comb_address),
    .comb_wdata(dmrs_comb_wdata),
    .comb_rdata(comb_rdata)
  );

endmodule
