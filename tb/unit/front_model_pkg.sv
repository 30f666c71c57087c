// Search front-end arithmetic, written from the specification for the unit testbenches
package front_model_pkg;

  localparam int FIR_TAPS = 11;
  localparam int FIR_COEFFICIENT [FIR_TAPS] = '{3, 0, -25, 0, 150, 256, 150, 0, -25, 0, 3};
  localparam int WINDOW = 128;
  localparam int ROOTS = 3;
  localparam int SEGMENTS = 4;
  localparam int LANES = isonzo_pkg::FREQ_HYPOTHESES;

  // 12-bit two's complement
  function automatic int signed12(input logic [11:0] value);
    return int'($signed(value));
  endfunction

  // 17-bit two's complement
  function automatic int signed17(input logic [16:0] value);
    return int'($signed(value));
  endfunction

  // Filter output after input n before saturation; history[j] is input j, inputs before 0
  // are 0.
  function automatic int filter_unlimited(input int history[$], input int n);
    longint sum;
    sum = 0;
    for (int tap = 0; tap < FIR_TAPS; tap++) begin
      if (n - tap >= 0) sum += longint'(FIR_COEFFICIENT[tap]) * longint'(history[n - tap]);
    end
    return int'((sum + 256) >>> 9);
  endfunction

  // decimated output after odd input n
  function automatic int decimate(input int history[$], input int n);
    int scaled;
    scaled = filter_unlimited(history, n);
    if (scaled > 2047) return 2047;
    if (scaled < -2047) return -2047;
    return scaled;
  endfunction

  function automatic int reference_phase(input int root, input int position);
    return int'(pss_ref_pkg::PSS_PHASE[root][2 * position +: 2]);
  endfunction

  // turn by q quarter turns
  function automatic void turn(input int value_i, input int value_q, input int q,
                               output int turned_i, output int turned_q);
    case (((q % 4) + 4) % 4)
      0: begin turned_i = value_i;  turned_q = value_q;  end
      1: begin turned_i = -value_q; turned_q = value_i;  end
      2: begin turned_i = -value_i; turned_q = -value_q; end
      default: begin turned_i = value_q; turned_q = -value_i; end
    endcase
  endfunction

  // S[r][k](t) from the decimated samples, samples before 0 taken as 0
  function automatic void segment_sum(input int samples_i[$], input int samples_q[$],
                                      input int t, input int root, input int segment,
                                      output int sum_i, output int sum_q);
    int index;
    int turned_i;
    int turned_q;
    sum_i = 0;
    sum_q = 0;
    for (int n = 0; n < 32; n++) begin
      index = t - 127 + 32 * segment + n;
      if (index >= 0) begin
        turn(samples_i[index], samples_q[index], -reference_phase(root, 32 * segment + n),
             turned_i, turned_q);
        sum_i += turned_i;
        sum_q += turned_q;
      end
    end
  endfunction

  // rot(v, a): a * 45 degrees, odd a through (x * 181) >>> 8
  function automatic void rotate(input int value_i, input int value_q, input int angle,
                                 output int turned_i, output int turned_q);
    int half_i;
    int half_q;
    int a;
    a = ((angle % 8) + 8) % 8;
    if (a % 2 == 0) begin
      turn(value_i, value_q, a / 2, turned_i, turned_q);
    end else begin
      half_i = ((value_i - value_q) * 181) >>> 8;
      half_q = ((value_i + value_q) * 181) >>> 8;
      turn(half_i, half_q, (a - 1) / 2, turned_i, turned_q);
    end
  endfunction

  // E[r][m] of lane index 0..F-1 for one root's four segment sums
  function automatic longint hypothesis_energy(input int sum_i[SEGMENTS], input int sum_q[SEGMENTS],
                                         input int lane);
    int offset;
    int y_i;
    int y_q;
    int turned_i;
    int turned_q;
    longint amplitude_i;
    longint amplitude_q;
    offset = lane - (LANES - 1) / 2;
    y_i = 0;
    y_q = 0;
    for (int k = 0; k < SEGMENTS; k++) begin
      rotate(sum_i[k], sum_q[k], -offset * k, turned_i, turned_q);
      y_i += turned_i;
      y_q += turned_q;
    end
    amplitude_i = longint'(y_i >>> 4);
    amplitude_q = longint'(y_q >>> 4);
    return amplitude_i * amplitude_i + amplitude_q * amplitude_q;
  endfunction

endpackage
