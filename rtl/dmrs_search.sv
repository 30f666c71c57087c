// PBCH DMRS search of one capture burst for the decided cell ID. Eight Gold
// generators, one per SSB-index hypothesis, are first advanced by Nc = 1600 and
// then step two bits for every DMRS resource element read from the capture
// memories. Each element is turned back by the conjugate phase index of its QPSK
// symbol and summed per hypothesis over 12 consecutive elements, and after each
// such group the squared sums are added into u_comb words 336..343. After the last
// burst of the pass the first maximum of those words is the SSB index.
module dmrs_search (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  input  logic start,
  input  logic first,
  input  logic last,
  input  logic [9:0] cell_id,
  output logic done,
  output logic decided,
  output logic [2:0] ssb_index,
  output logic cap0_cs,
  output logic cap1_cs,
  output logic [8:0] cap_address,
  input  logic [31:0] cap0_data,
  input  logic [31:0] cap1_data,
  output logic comb_cs,
  output logic comb_we,
  output logic [8:0] comb_address,
  output logic [31:0] comb_wdata,
  input  logic [31:0] comb_rdata
);

  localparam int HYPOTHESES = 8;
  localparam logic [9:0] ADVANCE_LAST = 10'd799;
  localparam logic [3:0] GROUP_LAST = 4'd11;
  localparam logic [8:0] ENERGY_BASE = 9'd336;

  typedef enum logic [2:0] {
    IDLE,
    ADVANCE,
    GATHER,
    SQUARE,
    DECIDE,
    FINISH
  } state_t;

  logic search_clk;
  state_t state;
  logic busy;
  logic first_burst;
  logic last_burst;
  logic [1:0] offset;
  logic [9:0] step_count;
  logic [3:0] group;
  logic [3:0] issue_count;
  logic issuing;
  logic issue_now;
  logic [4:0] pipe;
  logic pipe_empty;
  logic [2:0] read_from_cap1;
  logic clear_sums;

  logic [1:0] region;
  logic [5:0] region_left;
  logic [8:0] element_address;

  logic [30:0] x1_state;
  logic [30:0] x2_state [HYPOTHESES];
  logic signed [19:0] sum_re [HYPOTHESES];
  logic signed [19:0] sum_im [HYPOTHESES];
  logic [31:0] element;
  logic [7:0] group_plus_one;

  logic [2:0] square_index;
  logic [2:0] write_index;
  logic [2:0] decide_index;
  logic signed [15:0] operand;
  logic signed [31:0] product;
  logic [31:0] product_hold;
  logic [31:0] energy;
  logic [31:0] old_energy;
  logic [32:0] new_energy;
  logic [31:0] best_energy;

  clock_gate u_clock_gate (
    .clk(clk),
    .enable(start | busy | done),
    .test_mode(test_mode),
    .gated_clk(search_clk)
  );

  function automatic logic [30:0] gold_step_x1(input logic [30:0] state_bits);
    return {state_bits[4] ^ state_bits[1], state_bits[3] ^ state_bits[0], state_bits[30:2]};
  endfunction

  function automatic logic [30:0] gold_step_x2(input logic [30:0] state_bits);
    logic next_low;
    logic next_high;
    next_low = state_bits[3] ^ state_bits[2] ^ state_bits[1] ^ state_bits[0];
    next_high = state_bits[4] ^ state_bits[3] ^ state_bits[2] ^ state_bits[1];
    return {next_high, next_low, state_bits[30:2]};
  endfunction

  assign pipe_empty = (pipe == '0);
  assign group_plus_one = cell_id[9:2] + 8'd1;

  always_comb begin
    case (state)
      GATHER: issue_now = issuing;
      SQUARE: issue_now = issuing && !pipe[0];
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
      offset <= 2'd0;
      step_count <= 10'd0;
      group <= 4'd0;
      issue_count <= 4'd0;
      issuing <= 1'b0;
      clear_sums <= 1'b0;
    end else begin
      done <= 1'b0;
      clear_sums <= 1'b0;
      if (issue_now) begin
        issue_count <= issue_count + 4'd1;
      end
      case (state)
        IDLE: begin
          if (start) begin
            busy <= 1'b1;
            decided <= 1'b0;
            first_burst <= first;
            last_burst <= last;
            offset <= cell_id[1:0];
            step_count <= 10'd0;
            group <= 4'd0;
            state <= ADVANCE;
          end
        end
        ADVANCE: begin
          step_count <= step_count + 10'd1;
          if (step_count == ADVANCE_LAST) begin
            state <= GATHER;
            issuing <= 1'b1;
            issue_count <= 4'd0;
            clear_sums <= 1'b1;
          end
        end
        GATHER: begin
          if (issue_now && issue_count == 4'd11) begin
            issuing <= 1'b0;
          end
          if (!issuing && pipe_empty) begin
            state <= SQUARE;
            issuing <= 1'b1;
            issue_count <= 4'd0;
          end
        end
        SQUARE: begin
          if (issue_now && issue_count == 4'd7) begin
            issuing <= 1'b0;
          end
          if (!issuing && pipe_empty) begin
            issue_count <= 4'd0;
            if (group != GROUP_LAST) begin
              group <= group + 4'd1;
              state <= GATHER;
              issuing <= 1'b1;
              clear_sums <= 1'b1;
            end else if (last_burst) begin
              state <= DECIDE;
              issuing <= 1'b1;
            end else begin
              state <= FINISH;
            end
          end
        end
        DECIDE: begin
          if (issue_now && issue_count == 4'd7) begin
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
      read_from_cap1 <= 3'd0;
    end else begin
      pipe <= {pipe[3:0], issue_now};
      read_from_cap1 <= {read_from_cap1[1:0], region != 2'd0};
    end
  end

  // DMRS element addresses: symbol 1, symbol 2 low and high parts, symbol 3
  always_ff @(posedge search_clk or negedge rst_n) begin
    if (!rst_n) begin
      cap0_cs <= 1'b0;
      cap1_cs <= 1'b0;
    end else begin
      cap0_cs <= issue_now && state == GATHER && region == 2'd0;
      cap1_cs <= issue_now && state == GATHER && region != 2'd0;
    end
  end

  always_ff @(posedge search_clk) begin
    if (state == IDLE) begin
      region <= 2'd0;
      region_left <= 6'd59;
      element_address <= {7'b1000000, cell_id[1:0]};
    end else if (issue_now && state == GATHER) begin
      if (region_left != 6'd0) begin
        region_left <= region_left - 6'd1;
        element_address <= element_address + 9'd4;
      end else begin
        region <= region + 2'd1;
        case (region)
          2'd0: begin
            region_left <= 6'd11;
            element_address <= {7'b0000000, offset};
          end
          2'd1: begin
            region_left <= 6'd11;
            element_address <= {7'b0110000, offset};
          end
          default: begin
            region_left <= 6'd59;
            element_address <= {7'b1000000, offset};
          end
        endcase
      end
    end
  end

  always_ff @(posedge search_clk or negedge rst_n) begin
    if (!rst_n) begin
      cap_address <= 9'd0;
    end else begin
      cap_address <= element_address;
    end
  end

  // Gold generators
  assign element = read_from_cap1[2] ? cap1_data : cap0_data;

  always_ff @(posedge search_clk) begin
    if (state == IDLE) begin
      x1_state <= 31'd1;
    end else if (state == ADVANCE || (state == GATHER && pipe[2])) begin
      x1_state <= gold_step_x1(x1_state);
    end
  end

  for (genvar h = 0; h < HYPOTHESES; h++) begin : g_hypothesis
    logic sign_re;
    logic sign_im;
    logic swap;
    logic [15:0] term_re;
    logic [15:0] term_im;
    logic [11:0] scramble_product;

    // c_init = 2^11 (i_SSB + 1)(N_ID / 4 + 1) + 2^6 (i_SSB + 1) + N_ID mod 4
    assign scramble_product = 12'(group_plus_one) * 12'(h + 1);

    always_ff @(posedge search_clk) begin
      if (state == IDLE) begin
        x2_state[h] <= {8'd0, scramble_product, 5'(h + 1), 4'd0, cell_id[1:0]};
      end else if (state == ADVANCE || (state == GATHER && pipe[2])) begin
        x2_state[h] <= gold_step_x2(x2_state[h]);
      end
    end

    // conjugate of the QPSK symbol (1 - 2 c(2m)) + j (1 - 2 c(2m+1))
    assign sign_im = x1_state[0] ^ x2_state[h][0];
    assign sign_re = x1_state[1] ^ x2_state[h][1];
    assign swap = sign_re ^ sign_im;
    assign term_re = swap ? element[15:0] : element[31:16];
    assign term_im = swap ? element[31:16] : element[15:0];

    always_ff @(posedge search_clk) begin
      if (clear_sums) begin
        sum_re[h] <= 20'sd0;
        sum_im[h] <= 20'sd0;
      end else if (state == GATHER && pipe[2]) begin
        sum_re[h] <= sum_re[h] + ({{4{term_re[15]}}, term_re} ^ {20{sign_re}}) + 20'(sign_re);
        sum_im[h] <= sum_im[h] + ({{4{term_im[15]}}, term_im} ^ {20{sign_im}}) + 20'(sign_im);
      end
    end
  end

  // squares of the group sums scaled by 2^-4
  always_ff @(posedge search_clk or negedge rst_n) begin
    if (!rst_n) begin
      square_index <= 3'd0;
      write_index <= 3'd0;
      decide_index <= 3'd0;
    end else begin
      if (state != DECIDE) begin
        decide_index <= 3'd0;
      end else if (pipe[2]) begin
        decide_index <= decide_index + 3'd1;
      end
      if (state != SQUARE) begin
        square_index <= 3'd0;
        write_index <= 3'd0;
      end else begin
        if (pipe[0]) begin
          square_index <= square_index + 3'd1;
        end
        if (pipe[4]) begin
          write_index <= write_index + 3'd1;
        end
      end
    end
  end

  always_ff @(posedge search_clk) begin
    if (issue_now) begin
      operand <= sum_re[square_index][19:4];
    end
    if (pipe[0]) begin
      operand <= sum_im[square_index][19:4];
    end
  end

  pipelined_multiplier u_multiplier (
    .clk(search_clk),
    .multiplicand(operand),
    .multiplier(operand),
    .product(product)
  );

  // energy read-modify-write, and the maximum search
  assign new_energy = {1'b0, old_energy} + {1'b0, energy};

  always_ff @(posedge search_clk) begin
    if (pipe[2]) begin
      product_hold <= product;
    end
    if (pipe[3]) begin
      energy <= product_hold + product;
      old_energy <= (first_burst && group == 4'd0) ? 32'd0 : comb_rdata;
    end
    if (state == DECIDE && pipe[2]) begin
      if (decide_index == 3'd0 || comb_rdata > best_energy) begin
        best_energy <= comb_rdata;
        ssb_index <= decide_index;
      end
    end
  end

  always_ff @(posedge search_clk or negedge rst_n) begin
    if (!rst_n) begin
      comb_cs <= 1'b0;
      comb_we <= 1'b0;
    end else begin
      comb_cs <= ((state == SQUARE || state == DECIDE) && issue_now) || (state == SQUARE && pipe[4]);
      comb_we <= state == SQUARE && pipe[4];
    end
  end

  always_ff @(posedge search_clk or negedge rst_n) begin
    if (!rst_n) begin
      comb_address <= 9'd0;
      comb_wdata <= 32'd0;
    end else if (state == SQUARE && pipe[4]) begin
      comb_address <= ENERGY_BASE + {6'd0, write_index};
      comb_wdata <= new_energy[32] ? 32'hffff_ffff : new_energy[31:0];
    end else begin
      comb_address <= ENERGY_BASE + {5'd0, issue_count};
    end
  end

endmodule
