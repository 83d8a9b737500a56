module xpic_capture (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        start,
  output logic        running,
  output logic        capture_complete,

  input  logic        out_valid,
  input  logic        out_x_frame,
  input  logic [13:0] out_x_soft_i,
  input  logic [13:0] out_x_soft_q,
  input  logic [2:0]  out_x_order,
  input  logic        out_y_frame,
  input  logic [13:0] out_y_soft_i,
  input  logic [13:0] out_y_soft_q,
  input  logic [2:0]  out_y_order,

  output logic        sram_x_wr_en,
  output logic [7:0]  sram_x_wr_addr,
  output logic [31:0] sram_x_wr_data,
  output logic        sram_y_wr_en,
  output logic [7:0]  sram_y_wr_addr,
  output logic [31:0] sram_y_wr_data
);

  logic       taking;
  logic [7:0] take_address;
  logic       take;
  logic       taking_next;
  logic       write_valid;
  logic [7:0] write_address;
  logic       data_clk;

  assign take = taking & out_valid;
  assign taking_next = start | (taking & ~(out_valid & (take_address == 8'd255)));

  // take 256 output pairs
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      taking <= 1'b0;
      take_address <= 8'd0;
      write_valid <= 1'b0;
      write_address <= 8'd0;
      running <= 1'b0;
    end else begin
      taking <= taking_next;
      if (start) begin
        take_address <= 8'd0;
      end else if (take) begin
        take_address <= take_address + 8'd1;
      end
      write_valid <= take;
      write_address <= take_address;
      running <= taking_next | take;
    end
  end

  // write stage
  // the sram inputs come from these registers, placed by the capture pair,
  // to keep the output registers free of the sram hold fixing.
  xpic_clock_gate u_data_gate (
    .clk       (clk),
    .enable    (take),
    .scan_en   (scan_en),
    .gated_clk (data_clk)
  );

  always_ff @(posedge data_clk or negedge rst_n) begin
    if (!rst_n) begin
      sram_x_wr_data <= 32'd0;
      sram_y_wr_data <= 32'd0;
    end else begin
      sram_x_wr_data <= {out_x_order, out_x_frame, out_x_soft_i, out_x_soft_q};
      sram_y_wr_data <= {out_y_order, out_y_frame, out_y_soft_i, out_y_soft_q};
    end
  end

  // the 256th write of a capture that was not restarted: a start in the
  // cycle of the 256th take has the unit taking again in the write cycle
  assign capture_complete = write_valid & (write_address == 8'd255) & ~taking;

  assign sram_x_wr_en = write_valid;
  assign sram_x_wr_addr = write_address;
  assign sram_y_wr_en = write_valid;
  assign sram_y_wr_addr = write_address;

endmodule
