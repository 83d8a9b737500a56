module xpic_axi_slave (
  input  logic        aclk,
  input  logic        rst_n,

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

  output logic        reg_req,
  output logic        reg_write,
  output logic [11:0] reg_addr,
  output logic [31:0] reg_wdata,
  output logic [3:0]  reg_wstrb,
  input  logic        reg_done,
  input  logic        reg_err,
  input  logic [31:0] reg_rdata
);

  localparam logic [1:0] IDLE = 2'd0;
  localparam logic [1:0] ACCESS = 2'd1;
  localparam logic [1:0] ACCEPT = 2'd2;
  localparam logic [1:0] RESPOND = 2'd3;

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  logic [1:0] state;
  logic       start_write;
  logic       start_read;

  // protection bits carry no meaning here
  logic [5:0] unused_prot;

  assign unused_prot = {s_axi_awprot, s_axi_arprot};

  // a complete write wins over a read
  assign start_write = s_axi_awvalid & s_axi_wvalid;
  assign start_read = s_axi_arvalid & ~start_write;

  // the request is performed before it is accepted, so ready stays low while
  // the register file or the core works on it. the address and data are
  // stable meanwhile because valid is held.
  always_ff @(posedge aclk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      reg_req <= 1'b0;
      reg_write <= 1'b0;
      reg_addr <= 12'd0;
      reg_wdata <= 32'd0;
      reg_wstrb <= 4'd0;
      s_axi_awready <= 1'b0;
      s_axi_wready <= 1'b0;
      s_axi_bresp <= OKAY;
      s_axi_bvalid <= 1'b0;
      s_axi_arready <= 1'b0;
      s_axi_rdata <= 32'd0;
      s_axi_rresp <= OKAY;
      s_axi_rvalid <= 1'b0;
    end else begin
      reg_req <= 1'b0;
      s_axi_awready <= 1'b0;
      s_axi_wready <= 1'b0;
      s_axi_arready <= 1'b0;

      case (state)
        IDLE: begin
          if (start_write) begin
            reg_req <= 1'b1;
            reg_write <= 1'b1;
            reg_addr <= s_axi_awaddr;
            reg_wdata <= s_axi_wdata;
            reg_wstrb <= s_axi_wstrb;
            state <= ACCESS;
          end else if (start_read) begin
            reg_req <= 1'b1;
            reg_write <= 1'b0;
            reg_addr <= s_axi_araddr;
            state <= ACCESS;
          end
        end

        ACCESS: begin
          if (reg_done) begin
            if (reg_write) begin
              s_axi_awready <= 1'b1;
              s_axi_wready <= 1'b1;
              s_axi_bresp <= reg_err ? SLVERR : OKAY;
            end else begin
              s_axi_arready <= 1'b1;
              s_axi_rresp <= reg_err ? SLVERR : OKAY;
              s_axi_rdata <= reg_err ? 32'd0 : reg_rdata;
            end
            state <= ACCEPT;
          end
        end

        ACCEPT: begin
          if (reg_write) begin
            s_axi_bvalid <= 1'b1;
          end else begin
            s_axi_rvalid <= 1'b1;
          end
          state <= RESPOND;
        end

        default: begin
          if (s_axi_bvalid & s_axi_bready) begin
            s_axi_bvalid <= 1'b0;
            state <= IDLE;
          end
          if (s_axi_rvalid & s_axi_rready) begin
            s_axi_rvalid <= 1'b0;
            state <= IDLE;
          end
        end
      endcase
    end
  end

endmodule
