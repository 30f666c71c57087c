// SSS cell-group search of one capture burst. For each of the three m0 candidates,
// every SSS resource element is multiplied by the conjugate of the PSS element on
// the same subcarrier, scaled back to 16 bits, signed by d_PSS and x0, and loaded
// into u_fft at its x1 state, so that the Hadamard transform gives all cyclic shifts
// of x1 at once. The 112 shifts are read out and their energies added into u_comb,
// and after the last burst of the pass the first maximum of the 336 words is N_ID1.
module sss_search (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  input  logic start,
  input  logic first,
  input  logic last,
  input  logic [1:0] nid2,
  output logic done,
  output logic decided,
  output logic [9:0] cell_id,
  output logic cap_cs,
  output logic [8:0] cap_address,
  input  logic [31:0] pss_data,
  input  logic [31:0] sss_data,
  output logic comb_cs,
  output logic comb_we,
  output logic [8:0] comb_address,
  output logic [31:0] comb_wdata,
  input  logic [31:0] comb_rdata,
  output logic transform_start,
  input  logic transform_done,
  output logic load_valid,
  output logic [7:0] load_address,
  output logic [31:0] load_data,
  output logic fetch_valid,
  output logic [7:0] fetch_address,
  input  logic [31:0] fetch_data
);

  // Products of two 16-bit elements are scaled by 2^-8 and limited to +-32767, so
  // that a later sign change never overflows.
  localparam int PRODUCT_SHIFT = 8;
  localparam logic [8:0] SSS_FIRST_RE = 9'd56;
  localparam logic [6:0] SSS_LAST = 7'd126;
  localparam logic [6:0] SHIFT_LAST = 7'd111;
  localparam logic [8:0] ENERGY_LAST = 9'd335;

  typedef enum logic [2:0] {
    IDLE,
    LOAD,
    TRANSFORM,
    READOUT,
    DECIDE,
    FINISH
  } state_t;

  logic search_clk;
  state_t state;
  logic busy;
  logic first_burst;
  logic last_burst;
  logic [1:0] root;
  logic [1:0] group;
  logic [8:0] comb_base;
  logic issuing;
  logic [8:0] issue_index;
  logic [1:0] slot;
  logic [10:0] pipe;
  logic pipe_empty;
  logic issue_now;

  logic [6:0] load_index;
  logic [6:0] x0_index;
  logic [8:0] comb_read_index;
  logic [8:0] comb_write_index;

  logic signed [15:0] operand_a;
  logic signed [15:0] operand_b;
  logic signed [31:0] product;
  logic signed [32:0] product_hold;
  logic signed [32:0] product_sum;
  logic signed [15:0] real_value;
  logic signed [15:0] imag_value;
  logic signed [15:0] scaled_sum;
  logic flip;

  logic [31:0] energy;
  logic [31:0] old_energy;
  logic [32:0] new_energy;
  logic [31:0] best_energy;
  logic [8:0] best_index;
  logic [9:0] group_times_three;

  clock_gate u_clock_gate (
    .clk(clk),
    .enable(start | busy | done),
    .test_mode(test_mode),
    .gated_clk(search_clk)
  );

  function automatic logic signed [15:0] limit(input logic signed [32:0] value);
    logic signed [32:0] shifted;
    shifted = value >>> PRODUCT_SHIFT;
    if (shifted > 33'sd32767) begin
      return 16'sd32767;
    end
    if (shifted < -33'sd32767) begin
      return -16'sd32767;
    end
    return shifted[15:0];
  endfunction

  assign pipe_empty = (pipe == '0);
  assign scaled_sum = limit(product_sum);

  // request cadence: every 4 cycles while loading, every 2 in read-out, every cycle in the decision
  always_comb begin
    case (state)
      LOAD: issue_now = issuing && slot == 2'd0;
      READOUT: issue_now = issuing && slot[0] == 1'b0;
      DECIDE: issue_now = issuing;
      default: issue_now = 1'b0;
    endcase
  end

  // sequence
  always_ff @(posedge search_clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      busy <= 1'b0;
      done <= 1'b0;
      decided <= 1'b0;
      first_burst <= 1'b0;
      last_burst <= 1'b0;
      root <= 2'd0;
      group <= 2'd0;
      comb_base <= 9'd0;
      issuing <= 1'b0;
      issue_index <= 9'd0;
      slot <= 2'd0;
      transform_start <= 1'b0;
    end else begin
      done <= 1'b0;
      transform_start <= 1'b0;
      slot <= slot + 2'd1;
      if (issue_now) begin
        issue_index <= issue_index + 9'd1;
      end
      case (state)
        IDLE: begin
          if (start) begin
            busy <= 1'b1;
            decided <= 1'b0;
            first_burst <= first;
            last_burst <= last;
            root <= nid2;
            group <= 2'd0;
            comb_base <= 9'd0;
            state <= LOAD;
            issuing <= 1'b1;
            issue_index <= 9'd0;
            slot <= 2'd0;
          end
        end
        LOAD: begin
          if (issue_now && issue_index[6:0] == SSS_LAST) begin
            issuing <= 1'b0;
          end
          if (!issuing && pipe_empty) begin
            transform_start <= 1'b1;
            state <= TRANSFORM;
          end
        end
        TRANSFORM: begin
          if (transform_done) begin
            state <= READOUT;
            issuing <= 1'b1;
            issue_index <= 9'd0;
            slot <= 2'd0;
          end
        end
        READOUT: begin
          if (issue_now && issue_index[6:0] == SHIFT_LAST) begin
            issuing <= 1'b0;
          end
          if (!issuing && pipe_empty) begin
            issue_index <= 9'd0;
            slot <= 2'd0;
            if (group != 2'd2) begin
              group <= group + 2'd1;
              comb_base <= comb_base + 9'd112;
              state <= LOAD;
              issuing <= 1'b1;
            end else if (last_burst) begin
              state <= DECIDE;
              issuing <= 1'b1;
            end else begin
              state <= FINISH;
            end
          end
        end
        DECIDE: begin
          if (issue_now && issue_index == ENERGY_LAST) begin
            issuing <= 1'b0;
          end
          if (!issuing && pipe_empty) begin
            decided <= 1'b1;
            state <= FINISH;
          end
        end
        default: begin
          busy <= 1'b0;
          done <= 1'b1;
          state <= IDLE;
        end
      endcase
    end
  end

  // pipeline tags, bit k set k cycles after a request
  always_ff @(posedge search_clk or negedge rst_n) begin
    if (!rst_n) begin
      pipe <= '0;
    end else begin
      pipe <= {pipe[9:0], issue_now};
    end
  end

  // capture memory and u_fft requests
  always_ff @(posedge search_clk or negedge rst_n) begin
    if (!rst_n) begin
      cap_cs <= 1'b0;
      fetch_valid <= 1'b0;
      load_valid <= 1'b0;
    end else begin
      cap_cs <= issue_now && state == LOAD;
      fetch_valid <= issue_now && state == READOUT;
      load_valid <= (state == IDLE && start) || (state == READOUT && !issuing && pipe_empty && group != 2'd2) || (state == LOAD && pipe[10]);
    end
  end

  always_ff @(posedge search_clk or negedge rst_n) begin
    if (!rst_n) begin
      cap_address <= 9'd0;
      fetch_address <= 8'd0;
      load_address <= 8'd0;
      load_data <= 32'd0;
    end else begin
      cap_address <= SSS_FIRST_RE + {2'd0, issue_index[6:0]};
      fetch_address <= {1'b0, ssb_tables_pkg::HADAMARD_READ[issue_index[6:0]]};
      if (state == LOAD && pipe[10]) begin
        load_address <= {1'b0, ssb_tables_pkg::HADAMARD_LOAD[load_index]};
        load_data <= {flip ? -real_value : real_value, flip ? -imag_value : imag_value};
      end else begin
        // address 0 has no x1 state and holds 0
        load_address <= 8'd0;
        load_data <= 32'd0;
      end
    end
  end

  // load and energy indices
  always_ff @(posedge search_clk) begin
    if ((state == IDLE && start) || (state == READOUT && !issuing && pipe_empty)) begin
      load_index <= 7'd0;
      if (state == IDLE) begin
        x0_index <= 7'd5 * {5'd0, nid2};
      end else begin
        x0_index <= 7'd15 * ({5'd0, group} + 7'd1) + 7'd5 * {5'd0, root};
      end
    end else if (state == LOAD && pipe[10]) begin
      load_index <= load_index + 7'd1;
      x0_index <= (x0_index == 7'd126) ? 7'd0 : x0_index + 7'd1;
    end
    if (issue_now && issue_index == 9'd0) begin
      comb_read_index <= 9'd0;
      comb_write_index <= 9'd0;
    end else begin
      if (pipe[3] && state == READOUT) begin
        comb_read_index <= comb_read_index + 9'd1;
      end
      if ((pipe[8] && state == READOUT) || (pipe[2] && state == DECIDE)) begin
        comb_write_index <= comb_write_index + 9'd1;
      end
    end
  end

  // multiplier operands
  always_ff @(posedge search_clk) begin
    if (state == LOAD) begin
      if (pipe[2]) begin
        operand_a <= pss_data[31:16];
        operand_b <= sss_data[31:16];
      end
      if (pipe[3]) begin
        operand_a <= pss_data[15:0];
        operand_b <= sss_data[15:0];
      end
      if (pipe[4]) begin
        operand_a <= pss_data[31:16];
        operand_b <= sss_data[15:0];
      end
      if (pipe[5]) begin
        operand_a <= pss_data[15:0];
        operand_b <= sss_data[31:16];
      end
    end else begin
      if (pipe[2]) begin
        operand_a <= fetch_data[31:16];
        operand_b <= fetch_data[31:16];
      end
      if (pipe[3]) begin
        operand_a <= fetch_data[15:0];
        operand_b <= fetch_data[15:0];
      end
    end
  end

  pipelined_multiplier u_multiplier (
    .clk(search_clk),
    .multiplicand(operand_a),
    .multiplier(operand_b),
    .product(product)
  );

  // conj(PSS) * SSS, then scale and sign
  always_ff @(posedge search_clk) begin
    if (pipe[5] || pipe[7]) begin
      product_hold <= 33'(product);
    end
    if (pipe[6]) begin
      product_sum <= product_hold + 33'(product);
    end
    if (pipe[8]) begin
      product_sum <= product_hold - 33'(product);
    end
    if (pipe[7]) begin
      real_value <= scaled_sum;
    end
    if (pipe[9]) begin
      imag_value <= scaled_sum;
      flip <= ssb_tables_pkg::PSS_SEQUENCE[root][load_index] ^ ssb_tables_pkg::SSS_X0[x0_index];
    end
  end

  // energy read-modify-write, and the maximum search
  assign new_energy = {1'b0, old_energy} + {1'b0, energy};

  always_ff @(posedge search_clk) begin
    if (pipe[6]) begin
      energy <= product_hold[31:0] + 32'(product);
    end
    if (pipe[7]) begin
      old_energy <= first_burst ? 32'd0 : comb_rdata;
    end
    if (state == DECIDE && pipe[2]) begin
      if (comb_write_index == 9'd0 || comb_rdata > best_energy) begin
        best_energy <= comb_rdata;
        best_index <= comb_write_index;
      end
    end
  end

  always_ff @(posedge search_clk or negedge rst_n) begin
    if (!rst_n) begin
      comb_cs <= 1'b0;
      comb_we <= 1'b0;
    end else begin
      comb_cs <= (state == READOUT && (pipe[3] || pipe[8])) || (state == DECIDE && issue_now);
      comb_we <= state == READOUT && pipe[8];
    end
  end

  always_ff @(posedge search_clk or negedge rst_n) begin
    if (!rst_n) begin
      comb_address <= 9'd0;
      comb_wdata <= 32'd0;
    end else if (state == READOUT && pipe[8]) begin
      comb_address <= comb_base + comb_write_index;
      comb_wdata <= new_energy[32] ? 32'hffff_ffff : new_energy[31:0];
    end else if (state == READOUT) begin
      comb_address <= comb_base + comb_read_index;
    end else begin
      comb_address <= issue_index;
    end
  end

  // N_ID = 3 N_ID1 + N_ID2
  assign group_times_three = {best_index, 1'b0} + {1'b0, best_index};

  always_ff @(posedge search_clk or negedge rst_n) begin
    if (!rst_n) begin
      cell_id <= 10'd0;
    end else if (state == DECIDE && !issuing && pipe_empty) begin
      cell_id <= group_times_three + {8'd0, root};
    end
  end

endmodule
