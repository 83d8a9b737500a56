module xpic_lms #(
  parameter int FB_TAPS = 2
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,
  input  logic                          sym_en,

  input  logic [7:0]                    cfg_freeze,
  input  logic [3:0]                    cfg_mu_ff,
  input  logic [3:0]                    cfg_mu_fb,

  input  logic                          coef_wr,
  input  logic                          coef_rd,
  input  logic [5:0]                    coef_index,
  input  logic [17:0]                   coef_wdata,
  output logic [17:0]                   coef_rdata,

  input  logic [11:0]                   previous_x_i,
  input  logic [11:0]                   previous_x_q,
  input  logic [11:0]                   previous_y_i,
  input  logic [11:0]                   previous_y_q,

  input  logic [FB_TAPS-1:0][5:0]       update_x_i,
  input  logic [FB_TAPS-1:0][5:0]       update_x_q,
  input  logic [FB_TAPS-1:0][5:0]       update_y_i,
  input  logic [FB_TAPS-1:0][5:0]       update_y_q,

  input  logic                          out_tag,
  input  logic [8*FB_TAPS+15:0]         update_x_difference,
  input  logic [8*FB_TAPS+15:0]         update_x_invert,
  input  logic [8*FB_TAPS+15:0]         update_y_difference,
  input  logic [8*FB_TAPS+15:0]         update_y_invert,

  output logic [1:0][7:0]               ff_xx_i,
  output logic [1:0][7:0]               ff_xx_q,
  output logic [1:0][7:0]               ff_yx_i,
  output logic [1:0][7:0]               ff_yx_q,
  output logic [1:0][7:0]               ff_xy_i,
  output logic [1:0][7:0]               ff_xy_q,
  output logic [1:0][7:0]               ff_yy_i,
  output logic [1:0][7:0]               ff_yy_q,
  output logic [FB_TAPS-1:0][7:0]       fb_xx_i,
  output logic [FB_TAPS-1:0][7:0]       fb_xx_q,
  output logic [FB_TAPS-1:0][7:0]       fb_yx_i,
  output logic [FB_TAPS-1:0][7:0]       fb_yx_q,
  output logic [FB_TAPS-1:0][7:0]       fb_xy_i,
  output logic [FB_TAPS-1:0][7:0]       fb_xy_q,
  output logic [FB_TAPS-1:0][7:0]       fb_yy_i,
  output logic [FB_TAPS-1:0][7:0]       fb_yy_q
);

  localparam int UPDATE_COPIES = 8 * FB_TAPS + 16;

  logic symbol_clk;

  xpic_clock_gate u_symbol_gate (
    .clk       (clk),
    .enable    (sym_en),
    .scan_en   (scan_en),
    .gated_clk (symbol_clk)
  );

  // input data delayed to the slice of the same symbol
  logic signed [11:0] delayed [4][4];

  always_ff @(posedge symbol_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int s = 0; s < 4; s++) begin
        for (int c = 0; c < 4; c++) begin
          delayed[s][c] <= '0;
        end
      end
    end else begin
      delayed[0][0] <= previous_x_i;
      delayed[0][1] <= previous_x_q;
      delayed[0][2] <= previous_y_i;
      delayed[0][3] <= previous_y_q;
      for (int s = 1; s < 4; s++) begin
        for (int c = 0; c < 4; c++) begin
          delayed[s][c] <= delayed[s-1][c];
        end
      end
    end
  end

  // freeze of the symbol being sliced, and of the update after it
  logic [7:0] freeze_slice;
  logic [7:0] freeze_update;

  always_ff @(posedge symbol_clk or negedge rst_n) begin
    if (!rst_n) begin
      freeze_slice <= '1;
      freeze_update <= '1;
    end else begin
      freeze_slice <= cfg_freeze;
      freeze_update <= freeze_slice;
    end
  end

  // shifted sum and difference per data sample and step, one symbol ahead.
  // set order: ff source x tap 0 q1.17, x tap 0 q2.16, x tap 1, then the same
  // for y, then fb source x taps, fb source y taps
  localparam int SETS = 6 + 2 * FB_TAPS;

  typedef struct packed {
    logic signed [18:0] value;
    logic               round;
    logic               exact;
  } shifted_term;

  logic signed [18:0] floor_value [SETS][2];
  logic               round_bit [SETS][2];
  logic               exact_below [SETS][2];

  for (genvar set = 0; set < SETS; set++) begin : g_set
    localparam bit FEEDBACK = set >= 6;
    localparam int SOURCE = FEEDBACK ? (set - 6) / FB_TAPS : set / 3;
    localparam int TAP = FEEDBACK ? (set - 6) % FB_TAPS : ((set % 3) == 2 ? 1 : 0);
    localparam int BASE = FEEDBACK ? 12 : ((set % 3) == 1 ? 6 : 7);

    logic signed [12:0] data_i;
    logic signed [12:0] data_q;
    logic signed [12:0] term [2];
    logic [3:0]         cfg_step;

    if (FEEDBACK) begin : g_level
      assign data_i = 13'($signed(SOURCE == 0 ? update_x_i[TAP] : update_y_i[TAP]));
      assign data_q = 13'($signed(SOURCE == 0 ? update_x_q[TAP] : update_y_q[TAP]));
      assign cfg_step = cfg_mu_fb;
    end else begin : g_data
      assign data_i = 13'(delayed[2+TAP][2*SOURCE]);
      assign data_q = 13'(delayed[2+TAP][2*SOURCE+1]);
      assign cfg_step = cfg_mu_ff;
    end

    assign term[0] = data_i + data_q;
    assign term[1] = data_i - data_q;

    for (genvar k = 0; k < 2; k++) begin : g_term
      logic [3:0]  step;
      shifted_term shifted;

      // step of the symbol being sliced, one copy per shifter to keep the
      // select fanout low
      (* keep *)
      always_ff @(posedge symbol_clk or negedge rst_n) begin
        if (!rst_n) begin
          step <= '0;
        end else begin
          step <= cfg_step;
        end
      end

      assign shifted = shift_term(term[k], BASE - int'(step));

      always_ff @(posedge symbol_clk or negedge rst_n) begin
        if (!rst_n) begin
          floor_value[set][k] <= '0;
          round_bit[set][k] <= 1'b0;
          exact_below[set][k] <= 1'b1;
        end else begin
          floor_value[set][k] <= shifted.value;
          round_bit[set][k] <= shifted.round;
          exact_below[set][k] <= shifted.exact;
        end
      end
    end
  end

  // update controls by destination and copy
  logic [UPDATE_COPIES-1:0] difference [2];
  logic [UPDATE_COPIES-1:0] invert [2];

  assign difference[0] = update_x_difference;
  assign difference[1] = update_y_difference;
  assign invert[0] = update_x_invert;
  assign invert[1] = update_y_invert;

  // accumulators, filter order ff_xx ff_yx ff_xy ff_yy fb_xx fb_yx fb_xy fb_yy
  logic [17:0] accumulator [8][4][2];
  logic [17:0] read_value [64];

  for (genvar f = 0; f < 8; f++) begin : g_filter
    localparam int FEEDBACK = f / 4;
    localparam int SOURCE = f % 2;
    localparam int DESTINATION = (f / 2) % 2;
    localparam int TAPS = FEEDBACK == 1 ? FB_TAPS : 2;

    logic update;

    assign update = out_tag && !freeze_update[f];

    for (genvar t = 0; t < 4; t++) begin : g_tap
      if (t < TAPS) begin : g_present
        localparam bit UNITY = FEEDBACK == 0 && t == 0 && (f == 0 || f == 3);
        localparam int SET = FEEDBACK == 1 ? 6 + SOURCE * FB_TAPS + t : 3 * SOURCE + (t == 1 ? 2 : UNITY ? 1 : 0);

        for (genvar part = 0; part < 2; part++) begin : g_part
          localparam logic [17:0] RESET_VALUE = (UNITY && part == 0) ? 18'h10000 : 18'h0;
          localparam int COPY = FEEDBACK == 1 ? 8 + 2 * FB_TAPS * SOURCE + 2 * t + part : 4 * SOURCE + 2 * t + part;

          logic               hit;
          logic               load_clk;
          logic [1:0]         use_difference;
          logic [1:0]         negate;
          logic signed [18:0] chosen [2];
          logic signed [18:0] addend;
          logic               carry_in;
          logic signed [19:0] total;
          logic [17:0]        next_value;
          logic [17:0]        value;

          assign hit = coef_wr && coef_index == 6'({3'(f), 2'(t), 1'(part)});

          // the delta is +-round(sum) or +-round(difference), and a negated
          // rounding is the complement plus a carry. the low and high bits
          // take their controls from copies of their own
          assign use_difference = difference[DESTINATION][2*COPY+1:2*COPY];
          assign negate = invert[DESTINATION][2*COPY+1:2*COPY];

          for (genvar half = 0; half < 2; half++) begin : g_half
            assign chosen[half] = negate[half] ? ~floor_value[SET][use_difference[half]] : floor_value[SET][use_difference[half]];
          end

          assign addend = {chosen[1][18:9], chosen[0][8:0]};
          assign carry_in = negate[0] ? (!round_bit[SET][use_difference[0]] || exact_below[SET][use_difference[0]]) : round_bit[SET][use_difference[0]];
          assign total = 20'($signed(value)) + 20'(addend) + 20'(carry_in);

          always_comb begin
            if (hit) begin
              next_value = coef_wdata;
            end else if (total > 20'sd131071) begin
              next_value = 18'h1ffff;
            end else if (total < -20'sd131072) begin
              next_value = 18'h20000;
            end else begin
              next_value = total[17:0];
            end
          end

          xpic_clock_gate u_gate (
            .clk       (clk),
            .enable    ((sym_en && update) || hit),
            .scan_en   (scan_en),
            .gated_clk (load_clk)
          );

          always_ff @(posedge load_clk or negedge rst_n) begin
            if (!rst_n) begin
              value <= RESET_VALUE;
            end else begin
              value <= next_value;
            end
          end

          assign accumulator[f][t][part] = value;
          assign read_value[8*f+2*t+part] = value;
        end
      end else begin : g_absent
        for (genvar part = 0; part < 2; part++) begin : g_part
          assign accumulator[f][t][part] = '0;
          assign read_value[8*f+2*t+part] = '0;
        end
      end
    end
  end

  // coefficients are the top bits
  for (genvar t = 0; t < 2; t++) begin : g_ff_out
    assign ff_xx_i[t] = accumulator[0][t][0][17:10];
    assign ff_xx_q[t] = accumulator[0][t][1][17:10];
    assign ff_yx_i[t] = accumulator[1][t][0][17:10];
    assign ff_yx_q[t] = accumulator[1][t][1][17:10];
    assign ff_xy_i[t] = accumulator[2][t][0][17:10];
    assign ff_xy_q[t] = accumulator[2][t][1][17:10];
    assign ff_yy_i[t] = accumulator[3][t][0][17:10];
    assign ff_yy_q[t] = accumulator[3][t][1][17:10];
  end

  for (genvar t = 0; t < FB_TAPS; t++) begin : g_fb_out
    assign fb_xx_i[t] = accumulator[4][t][0][17:10];
    assign fb_xx_q[t] = accumulator[4][t][1][17:10];
    assign fb_yx_i[t] = accumulator[5][t][0][17:10];
    assign fb_yx_q[t] = accumulator[5][t][1][17:10];
    assign fb_xy_i[t] = accumulator[6][t][0][17:10];
    assign fb_xy_q[t] = accumulator[6][t][1][17:10];
    assign fb_yy_i[t] = accumulator[7][t][0][17:10];
    assign fb_yy_q[t] = accumulator[7][t][1][17:10];
  end

  // coefficient read
  logic read_clk;

  xpic_clock_gate u_read_gate (
    .clk       (clk),
    .enable    (coef_rd),
    .scan_en   (scan_en),
    .gated_clk (read_clk)
  );

  always_ff @(posedge read_clk or negedge rst_n) begin
    if (!rst_n) begin
      coef_rdata <= '0;
    end else begin
      coef_rdata <= read_value[coef_index];
    end
  end

  // floor of term * 2^shift with the rounding bit and whether all bits
  // below it are zero. a product beyond 19 bits saturates the accumulator
  // whatever its rounding, so it is clamped here.
  function automatic shifted_term shift_term(input logic signed [12:0] term, input int shift);
    shifted_term result;
    logic signed [31:0] wide;
    logic signed [31:0] below;
    if (shift >= 0) begin
      wide = 32'(term) <<< shift;
      result.round = 1'b0;
      result.exact = 1'b1;
    end else begin
      wide = 32'(term) >>> (-shift);
      below = 32'(term) & ((32'sd1 <<< (-shift - 1)) - 32'sd1);
      result.round = term[-shift - 1];
      result.exact = below == 32'sd0;
    end
    if (wide > 32'sd262143) begin
      result.value = 19'sh3ffff;
    end else if (wide < -32'sd262144) begin
      result.value = 19'sh40000;
    end else begin
      result.value = wide[18:0];
    end
    return result;
  endfunction

endmodule
