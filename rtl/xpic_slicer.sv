module xpic_slicer (
  input  logic [23:0] sum_i,
  input  logic [23:0] carry_i,
  input  logic [23:0] sum_q,
  input  logic [23:0] carry_q,
  input  logic [4:0]  mask,
  output logic [4:0]  level_i,
  output logic [4:0]  level_q,
  output logic [23:4] exact_i,
  output logic [23:4] exact_q
);

  logic [23:0] sum [2];
  logic [23:0] carry [2];
  logic [4:0]  level [2];
  logic [23:0] exact [2];

  assign sum[0] = sum_i;
  assign carry[0] = carry_i;
  assign sum[1] = sum_q;
  assign carry[1] = carry_q;

  for (genvar c = 0; c < 2; c++) begin : g_component

    // kogge-stone over the low 18 bits
    logic [17:0] generate_bit [6];
    logic [17:0] propagate_bit [6];

    assign generate_bit[0] = sum[c][17:0] & carry[c][17:0];
    assign propagate_bit[0] = sum[c][17:0] ^ carry[c][17:0];

    for (genvar l = 0; l < 5; l++) begin : g_prefix
      for (genvar i = 0; i < 18; i++) begin : g_bit
        if (i >= (1 << l)) begin : g_combine
          assign generate_bit[l+1][i] = generate_bit[l][i] | (propagate_bit[l][i] & generate_bit[l][i-(1<<l)]);
          assign propagate_bit[l+1][i] = propagate_bit[l][i] & propagate_bit[l][i-(1<<l)];
        end else begin : g_pass
          assign generate_bit[l+1][i] = generate_bit[l][i];
          assign propagate_bit[l+1][i] = propagate_bit[l][i];
        end
      end
    end

    logic       carry_out;
    logic [5:0] high_zero;
    logic [5:0] high_one;
    logic [1:0] outside;
    logic [1:0] clamp;

    assign carry_out = generate_bit[5][17];
    assign exact[c][17:0] = propagate_bit[0] ^ {generate_bit[5][16:0], 1'b0};

    // high bits for both carries from one prefix tree, so that the range
    // check does not wait for two ripple adders in series
    logic [5:0] high_generate [4];
    logic [5:0] high_propagate [4];
    logic [5:0] high_half;

    assign high_generate[0] = sum[c][23:18] & carry[c][23:18];
    assign high_propagate[0] = sum[c][23:18] | carry[c][23:18];
    assign high_half = sum[c][23:18] ^ carry[c][23:18];

    for (genvar l = 0; l < 3; l++) begin : g_high_prefix
      for (genvar i = 0; i < 6; i++) begin : g_bit
        if (i >= (1 << l)) begin : g_combine
          assign high_generate[l+1][i] = high_generate[l][i] | (high_propagate[l][i] & high_generate[l][i-(1<<l)]);
          assign high_propagate[l+1][i] = high_propagate[l][i] & high_propagate[l][i-(1<<l)];
        end else begin : g_pass
          assign high_generate[l+1][i] = high_generate[l][i];
          assign high_propagate[l+1][i] = high_propagate[l][i];
        end
      end
    end

    assign high_zero = high_half ^ {high_generate[3][4:0], 1'b0};
    assign high_one = high_half ^ {high_generate[3][4:0] | high_propagate[3][4:0], 1'b1};
    assign exact[c][23:18] = carry_out ? high_one : high_zero;

    // the sum carries an offset of 2^17, so the grid range is [0, 2^18).
    // each level bit is resolved for both carries into the high bits and
    // both carries into its own bit, and the late carries pick the result
    assign outside[0] = |high_zero;
    assign outside[1] = ~&high_zero;
    assign clamp[0] = ~high_zero[5];
    assign clamp[1] = ~high_one[5];

    for (genvar i = 0; i < 5; i++) begin : g_level
      logic       carry_in;
      logic [1:0] choice [2];

      assign carry_in = generate_bit[5][12+i];

      for (genvar v = 0; v < 2; v++) begin : g_high
        assign choice[v][0] = outside[v] ? clamp[v] : propagate_bit[0][13+i];
        assign choice[v][1] = outside[v] ? clamp[v] : ~propagate_bit[0][13+i];
      end

      assign level[c][i] = mask[i] & (carry_out ? choice[1][carry_in] : choice[0][carry_in]);
    end

  end

  assign level_i = level[0];
  assign level_q = level[1];
  assign exact_i = exact[0][23:4];
  assign exact_q = exact[1][23:4];

endmodule
