module xpic #(
  parameter int FB_TAPS = 1
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        in_x_valid,
  input  logic        in_x_frame,
  input  logic [11:0] in_x_i,
  input  logic [11:0] in_x_q,
  input  logic        in_y_valid,
  input  logic        in_y_frame,
  input  logic [11:0] in_y_i,
  input  logic [11:0] in_y_q,

  output logic        out_x_valid,
  output logic        out_x_frame,
  output logic [9:0]  out_x_dec,
  output logic [13:0] out_x_soft_i,
  output logic [13:0] out_x_soft_q,
  output logic        out_y_valid,
  output logic        out_y_frame,
  output logic [9:0]  out_y_dec,
  output logic [13:0] out_y_soft_i,
  output logic [13:0] out_y_soft_q,

  input  logic        aclk,
  input  logic        aresetn,
  input  logic [11:0] s_axi_awaddr,
  input  logic [2:0]  s_axi_awprot,
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  output logic [1:0]  s_axi_bresp,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  input  logic [11:0] s_axi_araddr,
  input  logic [2:0]  s_axi_arprot,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic        irq,

  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // chains are stitched by the flow
  logic [7:0] unused_scan_in;

  assign unused_scan_in = scan_in;
  assign scan_out = '0;

  // resets
  logic core_rst_n;
  logic bus_rst_n;

  xpic_reset_sync u_core_reset_sync (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n)
  );

  xpic_reset_sync u_bus_reset_sync (
    .clk       (aclk),
    .rst_n_in  (aresetn),
    .test_mode (test_mode),
    .rst_n_out (bus_rst_n)
  );

  // bus interface and registers
  logic        reg_req;
  logic        reg_write;
  logic [11:0] reg_addr;
  logic [31:0] reg_wdata;
  logic [3:0]  reg_wstrb;
  logic        reg_done;
  logic        reg_err;
  logic [31:0] reg_rdata;

  logic        cap_x_rd_en;
  logic [7:0]  cap_x_rd_addr;
  logic [31:0] cap_x_rd_data;
  logic        cap_y_rd_en;
  logic [7:0]  cap_y_rd_addr;
  logic [31:0] cap_y_rd_data;

  logic [7:0]  cfg_freeze;
  logic [3:0]  cfg_mu_ff;
  logic [3:0]  cfg_mu_fb;
  logic [2:0]  cfg_order_x;
  logic [2:0]  cfg_order_y;
  logic        cfg_order_now;
  logic        cfg_order_load;
  logic [7:0]  cfg_deskew_x;
  logic [7:0]  cfg_deskew_y;
  logic        cfg_deskew_load;
  logic        core_ready;
  logic        coef_wr;
  logic        coef_rd;
  logic [5:0]  coef_index;
  logic [17:0] coef_wdata;
  logic [17:0] coef_rdata;
  logic        capture_start;
  logic        capture_running;
  logic        capture_complete;
  logic        overflow_event;
  logic        mismatch_event;
  logic [15:0] frame_offset;
  logic        frame_offset_valid;

  xpic_axi_slave u_axi_slave (
    .aclk          (aclk),
    .rst_n         (bus_rst_n),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_awprot  (s_axi_awprot),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_arprot  (s_axi_arprot),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .reg_req       (reg_req),
    .reg_write     (reg_write),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_wstrb     (reg_wstrb),
    .reg_done      (reg_done),
    .reg_err       (reg_err),
    .reg_rdata     (reg_rdata)
  );

  xpic_regs #(
    .FB_TAPS (FB_TAPS)
  ) u_regs (
    .aclk               (aclk),
    .bus_rst_n          (bus_rst_n),
    .clk                (clk),
    .core_rst_n         (core_rst_n),
    .rst_n              (rst_n),
    .test_mode          (test_mode),
    .scan_en            (scan_en),
    .reg_req            (reg_req),
    .reg_write          (reg_write),
    .reg_addr           (reg_addr),
    .reg_wdata          (reg_wdata),
    .reg_wstrb          (reg_wstrb),
    .reg_done           (reg_done),
    .reg_err            (reg_err),
    .reg_rdata          (reg_rdata),
    .irq                (irq),
    .cap_x_rd_en        (cap_x_rd_en),
    .cap_x_rd_addr      (cap_x_rd_addr),
    .cap_x_rd_data      (cap_x_rd_data),
    .cap_y_rd_en        (cap_y_rd_en),
    .cap_y_rd_addr      (cap_y_rd_addr),
    .cap_y_rd_data      (cap_y_rd_data),
    .cfg_freeze         (cfg_freeze),
    .cfg_mu_ff          (cfg_mu_ff),
    .cfg_mu_fb          (cfg_mu_fb),
    .cfg_order_x        (cfg_order_x),
    .cfg_order_y        (cfg_order_y),
    .cfg_order_now      (cfg_order_now),
    .cfg_order_load     (cfg_order_load),
    .cfg_deskew_x       (cfg_deskew_x),
    .cfg_deskew_y       (cfg_deskew_y),
    .cfg_deskew_load    (cfg_deskew_load),
    .core_ready         (core_ready),
    .coef_wr            (coef_wr),
    .coef_rd            (coef_rd),
    .coef_index         (coef_index),
    .coef_wdata         (coef_wdata),
    .coef_rdata         (coef_rdata),
    .capture_start      (capture_start),
    .capture_running    (capture_running),
    .capture_complete   (capture_complete),
    .overflow_event     (overflow_event),
    .mismatch_event     (mismatch_event),
    .frame_offset       (frame_offset),
    .frame_offset_valid (frame_offset_valid)
  );

  // deskew and its buffers
  logic        deskew_x_wr_en;
  logic [7:0]  deskew_x_wr_addr;
  logic [31:0] deskew_x_wr_data;
  logic        deskew_x_rd_en;
  logic [7:0]  deskew_x_rd_addr;
  logic [31:0] deskew_x_rd_data;
  logic        deskew_y_wr_en;
  logic [7:0]  deskew_y_wr_addr;
  logic [31:0] deskew_y_wr_data;
  logic        deskew_y_rd_en;
  logic [7:0]  deskew_y_rd_addr;
  logic [31:0] deskew_y_rd_data;

  logic        sym_en;
  logic        pair_x_frame;
  logic [3:0][11:0] pair_x_i;
  logic [3:0][11:0] pair_x_q;
  logic        pair_y_frame;
  logic [3:0][11:0] pair_y_i;
  logic [3:0][11:0] pair_y_q;

  xpic_deskew u_deskew (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .core_ready         (core_ready),
    .in_x_valid         (in_x_valid),
    .in_x_frame         (in_x_frame),
    .in_x_i             (in_x_i),
    .in_x_q             (in_x_q),
    .in_y_valid         (in_y_valid),
    .in_y_frame         (in_y_frame),
    .in_y_i             (in_y_i),
    .in_y_q             (in_y_q),
    .deskew_x           (cfg_deskew_x),
    .deskew_y           (cfg_deskew_y),
    .deskew_load        (cfg_deskew_load),
    .sram_x_wr_en       (deskew_x_wr_en),
    .sram_x_wr_addr     (deskew_x_wr_addr),
    .sram_x_wr_data     (deskew_x_wr_data),
    .sram_x_rd_en       (deskew_x_rd_en),
    .sram_x_rd_addr     (deskew_x_rd_addr),
    .sram_x_rd_data     (deskew_x_rd_data),
    .sram_y_wr_en       (deskew_y_wr_en),
    .sram_y_wr_addr     (deskew_y_wr_addr),
    .sram_y_wr_data     (deskew_y_wr_data),
    .sram_y_rd_en       (deskew_y_rd_en),
    .sram_y_rd_addr     (deskew_y_rd_addr),
    .sram_y_rd_data     (deskew_y_rd_data),
    .sym_en             (sym_en),
    .pair_x_frame       (pair_x_frame),
    .pair_x_i           (pair_x_i),
    .pair_x_q           (pair_x_q),
    .pair_y_frame       (pair_y_frame),
    .pair_y_i           (pair_y_i),
    .pair_y_q           (pair_y_q),
    .overflow_event     (overflow_event),
    .mismatch_event     (mismatch_event),
    .frame_offset       (frame_offset),
    .frame_offset_valid (frame_offset_valid)
  );

  xpic_sram_2p u_deskew_x (
    .wr_clk  (clk),
    .wr_en   (deskew_x_wr_en),
    .wr_addr (deskew_x_wr_addr),
    .wr_data (deskew_x_wr_data),
    .rd_clk  (clk),
    .rd_en   (deskew_x_rd_en),
    .rd_addr (deskew_x_rd_addr),
    .rd_data (deskew_x_rd_data)
  );

  xpic_sram_2p u_deskew_y (
    .wr_clk  (clk),
    .wr_en   (deskew_y_wr_en),
    .wr_addr (deskew_y_wr_addr),
    .wr_data (deskew_y_wr_data),
    .rd_clk  (clk),
    .rd_en   (deskew_y_rd_en),
    .rd_addr (deskew_y_rd_addr),
    .rd_data (deskew_y_rd_data)
  );

  // feedforward filters
  logic [1:0][7:0] ff_xx_i;
  logic [1:0][7:0] ff_xx_q;
  logic [1:0][7:0] ff_yx_i;
  logic [1:0][7:0] ff_yx_q;
  logic [1:0][7:0] ff_xy_i;
  logic [1:0][7:0] ff_xy_q;
  logic [1:0][7:0] ff_yy_i;
  logic [1:0][7:0] ff_yy_q;

  logic [11:0] previous_x_i;
  logic [11:0] previous_x_q;
  logic [11:0] previous_y_i;
  logic [11:0] previous_y_q;
  logic [23:0] ffe_x_i;
  logic [23:0] ffe_x_q;
  logic [23:0] ffe_y_i;
  logic [23:0] ffe_y_q;
  logic        ffe_tag;
  logic        ffe_x_frame;
  logic        ffe_y_frame;

  xpic_ffe u_ffe (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .sym_en       (sym_en),
    .pair_x_frame (pair_x_frame),
    .pair_x_i     (pair_x_i),
    .pair_x_q     (pair_x_q),
    .pair_y_frame (pair_y_frame),
    .pair_y_i     (pair_y_i),
    .pair_y_q     (pair_y_q),
    .ff_xx_i      (ff_xx_i),
    .ff_xx_q      (ff_xx_q),
    .ff_yx_i      (ff_yx_i),
    .ff_yx_q      (ff_yx_q),
    .ff_xy_i      (ff_xy_i),
    .ff_xy_q      (ff_xy_q),
    .ff_yy_i      (ff_yy_i),
    .ff_yy_q      (ff_yy_q),
    .previous_x_i (previous_x_i),
    .previous_x_q (previous_x_q),
    .previous_y_i (previous_y_i),
    .previous_y_q (previous_y_q),
    .ffe_x_i      (ffe_x_i),
    .ffe_x_q      (ffe_x_q),
    .ffe_y_i      (ffe_y_i),
    .ffe_y_q      (ffe_y_q),
    .ffe_tag      (ffe_tag),
    .ffe_x_frame  (ffe_x_frame),
    .ffe_y_frame  (ffe_y_frame)
  );

  // feedback tail
  logic [FB_TAPS-1:0][7:0] fb_xx_i;
  logic [FB_TAPS-1:0][7:0] fb_xx_q;
  logic [FB_TAPS-1:0][7:0] fb_yx_i;
  logic [FB_TAPS-1:0][7:0] fb_yx_q;
  logic [FB_TAPS-1:0][7:0] fb_xy_i;
  logic [FB_TAPS-1:0][7:0] fb_xy_q;
  logic [FB_TAPS-1:0][7:0] fb_yy_i;
  logic [FB_TAPS-1:0][7:0] fb_yy_q;

  logic [23:0] partial_x_i;
  logic [23:0] partial_x_q;
  logic [23:0] partial_y_i;
  logic [23:0] partial_y_q;
  logic        partial_tag;
  logic        partial_x_frame;
  logic        partial_y_frame;
  logic [3:0][5:0] slice_x_scale;
  logic [3:0][5:0] slice_y_scale;
  logic [4:0]  decision_x_i;
  logic [4:0]  decision_x_q;
  logic [4:0]  decision_y_i;
  logic [4:0]  decision_y_q;
  logic        decision_tag;
  logic [2:0]  decision_x_order;
  logic [2:0]  decision_y_order;

  logic [FB_TAPS-1:0][5:0] update_x_i;
  logic [FB_TAPS-1:0][5:0] update_x_q;
  logic [FB_TAPS-1:0][5:0] update_y_i;
  logic [FB_TAPS-1:0][5:0] update_y_q;

  xpic_fb_tail #(
    .FB_TAPS (FB_TAPS)
  ) u_fb_tail (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .sym_en           (sym_en),
    .ffe_x_i          (ffe_x_i),
    .ffe_x_q          (ffe_x_q),
    .ffe_y_i          (ffe_y_i),
    .ffe_y_q          (ffe_y_q),
    .ffe_tag          (ffe_tag),
    .ffe_x_frame      (ffe_x_frame),
    .ffe_y_frame      (ffe_y_frame),
    .fb_xx_i          (fb_xx_i),
    .fb_xx_q          (fb_xx_q),
    .fb_yx_i          (fb_yx_i),
    .fb_yx_q          (fb_yx_q),
    .fb_xy_i          (fb_xy_i),
    .fb_xy_q          (fb_xy_q),
    .fb_yy_i          (fb_yy_i),
    .fb_yy_q          (fb_yy_q),
    .slice_x_scale    (slice_x_scale),
    .slice_y_scale    (slice_y_scale),
    .decision_x_i     (decision_x_i),
    .decision_x_q     (decision_x_q),
    .decision_y_i     (decision_y_i),
    .decision_y_q     (decision_y_q),
    .decision_tag     (decision_tag),
    .decision_x_order (decision_x_order),
    .decision_y_order (decision_y_order),
    .partial_x_i      (partial_x_i),
    .partial_x_q      (partial_x_q),
    .partial_y_i      (partial_y_i),
    .partial_y_q      (partial_y_q),
    .partial_tag      (partial_tag),
    .partial_x_frame  (partial_x_frame),
    .partial_y_frame  (partial_y_frame),
    .update_x_i       (update_x_i),
    .update_x_q       (update_x_q),
    .update_y_i       (update_y_i),
    .update_y_q       (update_y_q)
  );

  // decision loop and output registers
  logic        out_valid;
  logic        out_tag;
  logic [2:0]  out_x_order;
  logic [2:0]  out_y_order;
  logic [8*FB_TAPS+15:0] update_x_difference;
  logic [8*FB_TAPS+15:0] update_x_invert;
  logic [8*FB_TAPS+15:0] update_y_difference;
  logic [8*FB_TAPS+15:0] update_y_invert;

  xpic_dfe_loop #(
    .FB_TAPS (FB_TAPS)
  ) u_dfe_loop (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .scan_en             (scan_en),
    .sym_en              (sym_en),
    .fb_xx_i             (fb_xx_i[0]),
    .fb_xx_q             (fb_xx_q[0]),
    .fb_yx_i             (fb_yx_i[0]),
    .fb_yx_q             (fb_yx_q[0]),
    .fb_xy_i             (fb_xy_i[0]),
    .fb_xy_q             (fb_xy_q[0]),
    .fb_yy_i             (fb_yy_i[0]),
    .fb_yy_q             (fb_yy_q[0]),
    .partial_x_i         (partial_x_i),
    .partial_x_q         (partial_x_q),
    .partial_y_i         (partial_y_i),
    .partial_y_q         (partial_y_q),
    .partial_tag         (partial_tag),
    .partial_x_frame     (partial_x_frame),
    .partial_y_frame     (partial_y_frame),
    .cfg_order_x         (cfg_order_x),
    .cfg_order_y         (cfg_order_y),
    .cfg_order_now       (cfg_order_now),
    .cfg_order_load      (cfg_order_load),
    .slice_x_scale       (slice_x_scale),
    .slice_y_scale       (slice_y_scale),
    .decision_x_i        (decision_x_i),
    .decision_x_q        (decision_x_q),
    .decision_y_i        (decision_y_i),
    .decision_y_q        (decision_y_q),
    .decision_tag        (decision_tag),
    .decision_x_order    (decision_x_order),
    .decision_y_order    (decision_y_order),
    .out_valid           (out_valid),
    .out_tag             (out_tag),
    .out_x_frame         (out_x_frame),
    .out_x_dec           (out_x_dec),
    .out_x_soft_i        (out_x_soft_i),
    .out_x_soft_q        (out_x_soft_q),
    .out_x_order         (out_x_order),
    .out_y_frame         (out_y_frame),
    .out_y_dec           (out_y_dec),
    .out_y_soft_i        (out_y_soft_i),
    .out_y_soft_q        (out_y_soft_q),
    .out_y_order         (out_y_order),
    .update_x_difference (update_x_difference),
    .update_x_invert     (update_x_invert),
    .update_y_difference (update_y_difference),
    .update_y_invert     (update_y_invert)
  );

  assign out_x_valid = out_valid;
  assign out_y_valid = out_valid;

  // adaptation
  xpic_lms #(
    .FB_TAPS (FB_TAPS)
  ) u_lms (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .scan_en             (scan_en),
    .sym_en              (sym_en),
    .cfg_freeze          (cfg_freeze),
    .cfg_mu_ff           (cfg_mu_ff),
    .cfg_mu_fb           (cfg_mu_fb),
    .coef_wr             (coef_wr),
    .coef_rd             (coef_rd),
    .coef_index          (coef_index),
    .coef_wdata          (coef_wdata),
    .coef_rdata          (coef_rdata),
    .previous_x_i        (previous_x_i),
    .previous_x_q        (previous_x_q),
    .previous_y_i        (previous_y_i),
    .previous_y_q        (previous_y_q),
    .update_x_i          (update_x_i),
    .update_x_q          (update_x_q),
    .update_y_i          (update_y_i),
    .update_y_q          (update_y_q),
    .out_tag             (out_tag),
    .update_x_difference (update_x_difference),
    .update_x_invert     (update_x_invert),
    .update_y_difference (update_y_difference),
    .update_y_invert     (update_y_invert),
    .ff_xx_i             (ff_xx_i),
    .ff_xx_q             (ff_xx_q),
    .ff_yx_i             (ff_yx_i),
    .ff_yx_q             (ff_yx_q),
    .ff_xy_i             (ff_xy_i),
    .ff_xy_q             (ff_xy_q),
    .ff_yy_i             (ff_yy_i),
    .ff_yy_q             (ff_yy_q),
    .fb_xx_i             (fb_xx_i),
    .fb_xx_q             (fb_xx_q),
    .fb_yx_i             (fb_yx_i),
    .fb_yx_q             (fb_yx_q),
    .fb_xy_i             (fb_xy_i),
    .fb_xy_q             (fb_xy_q),
    .fb_yy_i             (fb_yy_i),
    .fb_yy_q             (fb_yy_q)
  );

  // capture and its buffers
  logic        capture_x_wr_en;
  logic [7:0]  capture_x_wr_addr;
  logic [31:0] capture_x_wr_data;
  logic        capture_y_wr_en;
  logic [7:0]  capture_y_wr_addr;
  logic [31:0] capture_y_wr_data;

  xpic_capture u_capture (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .start          (capture_start),
    .running        (capture_running),
    .capture_complete (capture_complete),
    .out_valid      (out_valid),
    .out_x_frame    (out_x_frame),
    .out_x_soft_i   (out_x_soft_i),
    .out_x_soft_q   (out_x_soft_q),
    .out_x_order    (out_x_order),
    .out_y_frame    (out_y_frame),
    .out_y_soft_i   (out_y_soft_i),
    .out_y_soft_q   (out_y_soft_q),
    .out_y_order    (out_y_order),
    .sram_x_wr_en   (capture_x_wr_en),
    .sram_x_wr_addr (capture_x_wr_addr),
    .sram_x_wr_data (capture_x_wr_data),
    .sram_y_wr_en   (capture_y_wr_en),
    .sram_y_wr_addr (capture_y_wr_addr),
    .sram_y_wr_data (capture_y_wr_data)
  );

  xpic_sram_2p u_capture_x (
    .wr_clk  (clk),
    .wr_en   (capture_x_wr_en),
    .wr_addr (capture_x_wr_addr),
    .wr_data (capture_x_wr_data),
    .rd_clk  (aclk),
    .rd_en   (cap_x_rd_en),
    .rd_addr (cap_x_rd_addr),
    .rd_data (cap_x_rd_data)
  );

  xpic_sram_2p u_capture_y (
    .wr_clk  (clk),
    .wr_en   (capture_y_wr_en),
    .wr_addr (capture_y_wr_addr),
    .wr_data (capture_y_wr_data),
    .rd_clk  (aclk),
    .rd_en   (cap_y_rd_en),
    .rd_addr (cap_y_rd_addr),
    .rd_data (cap_y_rd_data)
  );

endmodule
