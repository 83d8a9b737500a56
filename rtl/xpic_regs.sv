module xpic_regs #(
  parameter int FB_TAPS = 2
) (
  input  logic        aclk,
  input  logic        bus_rst_n,
  input  logic        clk,
  input  logic        core_rst_n,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        scan_en,

  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [11:0] reg_addr,
  input  logic [31:0] reg_wdata,
  input  logic [3:0]  reg_wstrb,
  output logic        reg_done,
  output logic        reg_err,
  output logic [31:0] reg_rdata,
  output logic        irq,

  output logic        cap_x_rd_en,
  output logic [7:0]  cap_x_rd_addr,
  input  logic [31:0] cap_x_rd_data,
  output logic        cap_y_rd_en,
  output logic [7:0]  cap_y_rd_addr,
  input  logic [31:0] cap_y_rd_data,

  output logic [7:0]  cfg_freeze,
  output logic [3:0]  cfg_mu_ff,
  output logic [3:0]  cfg_mu_fb,
  output logic [2:0]  cfg_order_x,
  output logic [2:0]  cfg_order_y,
  output logic        cfg_order_now,
  output logic        cfg_order_load,
  output logic [7:0]  cfg_deskew_x,
  output logic [7:0]  cfg_deskew_y,
  output logic        cfg_deskew_load,
  output logic        core_ready,

  output logic        coef_wr,
  output logic        coef_rd,
  output logic [5:0]  coef_index,
  output logic [17:0] coef_wdata,
  input  logic [17:0] coef_rdata,

  output logic        capture_start,
  input  logic        capture_running,
  input  logic        capture_complete,

  input  logic        overflow_event,
  input  logic        mismatch_event,
  input  logic [15:0] frame_offset,
  input  logic        frame_offset_valid
);

  // handshake commands
  localparam logic [2:0] COMMAND_CFG = 3'd0;
  localparam logic [2:0] COMMAND_COEF_WR = 3'd1;
  localparam logic [2:0] COMMAND_COEF_RD = 3'd2;
  localparam logic [2:0] COMMAND_STAT_RD = 3'd3;
  localparam logic [2:0] COMMAND_CLEAR = 3'd4;
  localparam logic [2:0] COMMAND_CAPTURE = 3'd5;
  localparam logic [2:0] COMMAND_COMMIT = 3'd6;

  // word index of the registers below 0x040
  localparam logic [3:0] INDEX_ID = 4'd0;
  localparam logic [3:0] INDEX_VERSION = 4'd1;
  localparam logic [3:0] INDEX_CTRL = 4'd2;
  localparam logic [3:0] INDEX_MU = 4'd3;
  localparam logic [3:0] INDEX_QAM = 4'd4;
  localparam logic [3:0] INDEX_DESKEW_X = 4'd5;
  localparam logic [3:0] INDEX_DESKEW_Y = 4'd6;
  localparam logic [3:0] INDEX_STATUS = 4'd8;
  localparam logic [3:0] INDEX_IRQ_STATUS = 4'd9;
  localparam logic [3:0] INDEX_IRQ_ENABLE = 4'd10;
  localparam logic [3:0] INDEX_FRAME_OFFSET = 4'd11;
  localparam logic [3:0] INDEX_CAPTURE = 4'd12;

  localparam logic [31:0] ID_VALUE = 32'h5850_4943;
  localparam logic [31:0] VERSION_VALUE = {16'h0001, 4'd0, 4'd1, 4'd0, 4'(FB_TAPS)};

  localparam logic [2:0] BUS_IDLE = 3'd0;
  localparam logic [2:0] BUS_SRAM_READ = 3'd1;
  localparam logic [2:0] BUS_SRAM_WAIT = 3'd2;
  localparam logic [2:0] BUS_SRAM_DATA = 3'd3;
  localparam logic [2:0] BUS_ACK_HIGH = 3'd4;
  localparam logic [2:0] BUS_ACK_LOW = 3'd5;

  localparam logic [1:0] ACTION_LOCAL = 2'd0;
  localparam logic [1:0] ACTION_CORE = 2'd1;
  localparam logic [1:0] ACTION_SRAM = 2'd2;

  // crossing signals
  logic        core_alive;
  logic        core_on;
  logic        request_rst_n;
  logic        request;
  logic [2:0]  held_command;
  logic [7:0]  held_address;
  logic [31:0] held_data;
  logic        core_ack;
  logic        ack_sync;
  logic [31:0] core_return;
  logic        request_sync;
  logic        cfg_loaded;
  logic        overflow_flag;
  logic        mismatch_flag;
  logic        capture_done_flag;
  logic        ready_sync;
  logic        running_sync;
  logic        overflow_sync;
  logic        mismatch_sync;
  logic        loaded_sync;
  logic        done_sync;

  // bus side
  logic [2:0]  bus_state;
  logic [3:0]  guard_count;
  logic        guard_done;
  logic        request_pending;
  logic [2:0]  reload_step;
  logic        reload_transfer;
  logic        abandoned;
  logic        capture_transfer;
  logic        capture_busy;
  logic        busy;
  logic        done_status;
  logic        sram_latch;
  logic        read_select_y;
  logic [31:0] pin_x;
  logic [31:0] pin_y;
  logic [31:0] response_data;

  logic [7:0]  freeze;
  logic [3:0]  mu_ff;
  logic [3:0]  mu_fb;
  logic [2:0]  order_x;
  logic [2:0]  order_y;
  logic [7:0]  deskew_x;
  logic [7:0]  deskew_y;
  logic [2:0]  irq_enable;

  // reset of the core seen from aclk
  xpic_reset_sync u_core_alive_sync (
    .clk       (aclk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_alive)
  );

  // core_alive falls at once and reaches the registers through cones of
  // different depth, so the bus side decides on core_on instead. it has a
  // first stage of its own and no clear, so it falls at the first edge after
  // rst_n falls, also for a reset shorter than a period, and rises at the
  // edge at which core_alive rises or one edge before or after it
  logic core_on_meta;

  always_ff @(posedge aclk or negedge rst_n) begin
    if (!rst_n) begin
      core_on_meta <= 1'b0;
    end else begin
      core_on_meta <= 1'b1;
    end
  end

  always_ff @(posedge aclk) begin
    core_on <= core_on_meta;
  end

  // a core reset drops the request at once, so the core never takes a stale
  // request when it leaves reset.
  assign request_rst_n = bus_rst_n & core_alive;

  xpic_sync u_ack_sync (
    .clk   (aclk),
    .rst_n (bus_rst_n),
    .d     (core_ack),
    .q     (ack_sync)
  );

  xpic_sync #(
    .WIDTH (6)
  ) u_status_sync (
    .clk   (aclk),
    .rst_n (bus_rst_n),
    .d     ({capture_done_flag, core_ready, capture_running, mismatch_flag, overflow_flag, cfg_loaded}),
    .q     ({done_sync, ready_sync, running_sync, mismatch_sync, overflow_sync, loaded_sync})
  );

  // busy follows the synchronized capture status from the first cycle after
  // a bus reset, and masks the done flag, so that IRQ_STATUS[2] never reads 1
  // while STATUS.CAPTURE_BUSY does
  assign busy = capture_busy | running_sync;
  assign done_status = done_sync & ~busy;

  // register values
  logic [3:0]  word_index;
  logic [31:0] read_value;
  logic [31:0] byte_mask;
  logic [31:0] merged;
  logic        order_valid;
  logic        tap_exists;
  logic        is_low;
  logic        is_coef;
  logic        is_capture_x;
  logic        is_capture_y;

  assign word_index = reg_addr[5:2];
  assign is_low = reg_addr[11:6] == 6'd0;
  assign is_coef = reg_addr[11:8] == 4'h1;
  assign is_capture_x = reg_addr[11:10] == 2'b01;
  assign is_capture_y = reg_addr[11:10] == 2'b10;
  assign tap_exists = reg_addr[7] ? ({1'b0, reg_addr[4:3]} < 3'(FB_TAPS)) : ~reg_addr[4];

  always_comb begin
    case (word_index)
      INDEX_ID: read_value = ID_VALUE;
      INDEX_VERSION: read_value = VERSION_VALUE;
      INDEX_CTRL: read_value = {24'd0, freeze};
      INDEX_MU: read_value = {20'd0, mu_fb, 4'd0, mu_ff};
      INDEX_QAM: read_value = {21'd0, order_y, 5'd0, order_x};
      INDEX_DESKEW_X: read_value = {24'd0, deskew_x};
      INDEX_DESKEW_Y: read_value = {24'd0, deskew_y};
      INDEX_STATUS: read_value = {30'd0, busy, ready_sync};
      INDEX_IRQ_STATUS: read_value = {29'd0, done_status, mismatch_sync, overflow_sync};
      INDEX_IRQ_ENABLE: read_value = {29'd0, irq_enable};
      INDEX_CAPTURE: read_value = {31'd0, busy};
      default: read_value = 32'd0;
    endcase
  end

  assign byte_mask = {{8{reg_wstrb[3]}}, {8{reg_wstrb[2]}}, {8{reg_wstrb[1]}}, {8{reg_wstrb[0]}}};
  assign merged = (read_value & ~byte_mask) | (reg_wdata & byte_mask);
  assign order_valid = (merged[2:0] <= 3'd4) & (merged[10:8] <= 3'd4);

  // request decode
  logic [1:0]  action;
  logic        action_error;
  logic        file_write;
  logic [2:0]  decode_command;
  logic [7:0]  decode_address;
  logic [31:0] decode_data;

  always_comb begin
    action = ACTION_LOCAL;
    action_error = 1'b0;
    file_write = 1'b0;
    decode_command = COMMAND_CFG;
    decode_address = {4'd0, word_index};
    decode_data = merged;

    if (is_low) begin
      case (word_index)
        INDEX_ID, INDEX_VERSION, INDEX_STATUS: begin
          action_error = reg_write;
        end

        // a write with WSTRB = 0 changes nothing and sends no command
        INDEX_CTRL, INDEX_MU, INDEX_DESKEW_X, INDEX_DESKEW_Y: begin
          file_write = reg_write;
          if (reg_write & core_on & (|reg_wstrb)) begin
            action = ACTION_CORE;
          end
        end

        INDEX_QAM: begin
          if (reg_write & ~order_valid) begin
            action_error = 1'b1;
          end else begin
            file_write = reg_write;
            if (reg_write & core_on & (|reg_wstrb)) begin
              action = ACTION_CORE;
            end
          end
        end

        INDEX_IRQ_STATUS: begin
          if (reg_write) begin
            decode_command = COMMAND_CLEAR;
            decode_data = {29'd0, reg_wdata[2:0] & {3{reg_wstrb[0]}}};
            action = ACTION_CORE;
          end
        end

        INDEX_IRQ_ENABLE: begin
          file_write = reg_write;
        end

        INDEX_FRAME_OFFSET: begin
          if (reg_write) begin
            action_error = 1'b1;
          end else begin
            decode_command = COMMAND_STAT_RD;
            action = ACTION_CORE;
          end
        end

        INDEX_CAPTURE: begin
          if (reg_write & reg_wstrb[0] & reg_wdata[0]) begin
            decode_command = COMMAND_CAPTURE;
            action = ACTION_CORE;
          end
        end

        default: begin
          action_error = 1'b1;
        end
      endcase
    end else if (is_coef) begin
      decode_command = reg_write ? COMMAND_COEF_WR : COMMAND_COEF_RD;
      decode_address = {2'd0, reg_addr[7:2]};
      decode_data = reg_wdata;
      if (~tap_exists | (reg_write & (reg_wstrb != 4'hF))) begin
        action_error = 1'b1;
      end else begin
        action = ACTION_CORE;
      end
    end else if (is_capture_x | is_capture_y) begin
      if (reg_write | busy) begin
        action_error = 1'b1;
      end else begin
        action = ACTION_SRAM;
      end
    end else begin
      action_error = 1'b1;
    end

    // core commands need the core out of reset
    if ((action == ACTION_CORE) & ~core_on) begin
      action = ACTION_LOCAL;
      action_error = 1'b1;
    end
  end

  // reload sequence
  logic [3:0]  reload_index;
  logic [31:0] reload_value;
  logic [2:0]  reload_command;

  assign reload_index = 4'(reload_step) + INDEX_CTRL;
  assign reload_command = (reload_step == 3'd5) ? COMMAND_COMMIT : COMMAND_CFG;

  always_comb begin
    case (reload_index)
      INDEX_CTRL: reload_value = {24'd0, freeze};
      INDEX_MU: reload_value = {20'd0, mu_fb, 4'd0, mu_ff};
      INDEX_QAM: reload_value = {21'd0, order_y, 5'd0, order_x};
      INDEX_DESKEW_X: reload_value = {24'd0, deskew_x};
      INDEX_DESKEW_Y: reload_value = {24'd0, deskew_y};
      default: reload_value = 32'd0;
    endcase
  end

  // bus side sequencing
  logic reload_needed;
  logic serve;
  logic start_reload;
  logic start_core;
  logic start_transfer;
  logic transfer_failed;

  assign reload_needed = core_on & ~loaded_sync;
  assign serve = (bus_state == BUS_IDLE) & guard_done;
  assign start_reload = serve & reload_needed;
  assign start_core = serve & ~reload_needed & request_pending & (action == ACTION_CORE);
  assign start_transfer = start_reload | start_core;
  assign transfer_failed = abandoned | ~core_on;
  assign guard_done = guard_count == 4'd8;

  // a request that the core took just before a bus reset still completes
  // with stable held data, so nothing starts until ack has stayed low.
  always_ff @(posedge aclk or negedge bus_rst_n) begin
    if (!bus_rst_n) begin
      guard_count <= 4'd0;
    end else if (!guard_done) begin
      if (ack_sync) begin
        guard_count <= 4'd0;
      end else begin
        guard_count <= guard_count + 4'd1;
      end
    end
  end

  always_ff @(posedge aclk or negedge bus_rst_n) begin
    if (!bus_rst_n) begin
      bus_state <= BUS_IDLE;
      request_pending <= 1'b0;
      reload_step <= 3'd0;
      reload_transfer <= 1'b0;
      abandoned <= 1'b0;
      capture_transfer <= 1'b0;
      capture_busy <= 1'b0;
      sram_latch <= 1'b0;
      read_select_y <= 1'b0;
      cap_x_rd_en <= 1'b0;
      cap_y_rd_en <= 1'b0;
      cap_x_rd_addr <= 8'd0;
      response_data <= 32'd0;
      reg_done <= 1'b0;
      reg_err <= 1'b0;
      freeze <= 8'hFF;
      mu_ff <= 4'd10;
      mu_fb <= 4'd10;
      order_x <= 3'd0;
      order_y <= 3'd0;
      deskew_x <= 8'd0;
      deskew_y <= 8'd0;
      irq_enable <= 3'b011;
      irq <= 1'b0;
    end else begin
      reg_done <= 1'b0;
      cap_x_rd_en <= 1'b0;
      cap_y_rd_en <= 1'b0;
      sram_latch <= 1'b0;
      irq <= |({done_status, mismatch_sync, overflow_sync} & irq_enable);

      if (reg_req) begin
        request_pending <= 1'b1;
      end

      if (start_core & (decode_command == COMMAND_CAPTURE)) begin
        capture_busy <= 1'b1;
      end else begin
        capture_busy <= capture_transfer | running_sync;
      end

      case (bus_state)
        BUS_IDLE: begin
          if (start_reload) begin
            reload_transfer <= 1'b1;
            abandoned <= 1'b0;
            bus_state <= BUS_ACK_HIGH;
          end else if (serve & request_pending) begin
            request_pending <= 1'b0;
            reload_transfer <= 1'b0;
            abandoned <= 1'b0;
            if (file_write) begin
              case (word_index)
                INDEX_CTRL: freeze <= merged[7:0];
                INDEX_MU: begin
                  mu_ff <= merged[3:0];
                  mu_fb <= merged[11:8];
                end
                INDEX_QAM: begin
                  order_x <= merged[2:0];
                  order_y <= merged[10:8];
                end
                INDEX_DESKEW_X: deskew_x <= merged[7:0];
                INDEX_DESKEW_Y: deskew_y <= merged[7:0];
                INDEX_IRQ_ENABLE: irq_enable <= merged[2:0];
                default: ;
              endcase
            end
            case (action)
              ACTION_CORE: begin
                capture_transfer <= decode_command == COMMAND_CAPTURE;
                bus_state <= BUS_ACK_HIGH;
              end
              ACTION_SRAM: begin
                cap_x_rd_en <= is_capture_x;
                cap_y_rd_en <= is_capture_y;
                cap_x_rd_addr <= reg_addr[9:2];
                read_select_y <= is_capture_y;
                bus_state <= BUS_SRAM_READ;
              end
              default: begin
                response_data <= action_error ? 32'd0 : read_value;
                reg_err <= action_error;
                reg_done <= 1'b1;
              end
            endcase
          end
        end

        // capture sram read, data registered at the pins
        BUS_SRAM_READ: begin
          sram_latch <= 1'b1;
          bus_state <= BUS_SRAM_WAIT;
        end

        BUS_SRAM_WAIT: begin
          bus_state <= BUS_SRAM_DATA;
        end

        BUS_SRAM_DATA: begin
          response_data <= read_select_y ? pin_y : pin_x;
          reg_err <= 1'b0;
          reg_done <= 1'b1;
          bus_state <= BUS_IDLE;
        end

        BUS_ACK_HIGH: begin
          if (!core_on) begin
            abandoned <= 1'b1;
            bus_state <= BUS_ACK_LOW;
          end else if (ack_sync) begin
            response_data <= core_return;
            bus_state <= BUS_ACK_LOW;
          end
        end

        BUS_ACK_LOW: begin
          if (!core_on) begin
            abandoned <= 1'b1;
          end
          if (!ack_sync) begin
            bus_state <= BUS_IDLE;
            capture_transfer <= 1'b0;
            if (reload_transfer) begin
              if (transfer_failed | (reload_step == 3'd5)) begin
                reload_step <= 3'd0;
              end else begin
                reload_step <= reload_step + 3'd1;
              end
            end else begin
              // a configuration write already sits in the register file and
              // reaches the core with the reload
              reg_err <= transfer_failed & (held_command != COMMAND_CFG);
              if (transfer_failed) begin
                response_data <= 32'd0;
              end
              reg_done <= 1'b1;
            end
          end
        end

        default: begin
          bus_state <= BUS_IDLE;
        end
      endcase
    end
  end

  assign reg_rdata = response_data;

  // byte lanes of the address, and held bits that no command uses
  logic [17:0] unused_bits;

  assign unused_bits = {reg_addr[1:0], held_address[7:6], held_data[31:18]};
  assign cap_y_rd_addr = cap_x_rd_addr;

  // request flag, raised again in every cycle of the wait, because core_on
  // may rise one edge before core_alive lets the flag go
  always_ff @(posedge aclk or negedge request_rst_n) begin
    if (!request_rst_n) begin
      request <= 1'b0;
    end else if (start_transfer | ((bus_state == BUS_ACK_HIGH) & ~ack_sync)) begin
      request <= 1'b1;
    end else if ((bus_state == BUS_ACK_HIGH) & ack_sync) begin
      request <= 1'b0;
    end
  end

  // held command, no bus reset
  // these change only when a transfer starts, which needs ack low, so a bus
  // reset never moves them under a request that the core has taken.
  logic held_clk;

  xpic_clock_gate u_held_gate (
    .clk       (aclk),
    .enable    (start_transfer),
    .scan_en   (scan_en),
    .gated_clk (held_clk)
  );

  always_ff @(posedge held_clk) begin
    if (start_reload) begin
      held_command <= reload_command;
      held_address <= {4'd0, reload_index};
      held_data <= reload_value;
    end else begin
      held_command <= decode_command;
      held_address <= decode_address;
      held_data <= decode_data;
    end
  end

  // capture sram read registers
  logic pin_x_clk;
  logic pin_y_clk;

  xpic_clock_gate u_pin_x_gate (
    .clk       (aclk),
    .enable    (sram_latch & ~read_select_y),
    .scan_en   (scan_en),
    .gated_clk (pin_x_clk)
  );

  xpic_clock_gate u_pin_y_gate (
    .clk       (aclk),
    .enable    (sram_latch & read_select_y),
    .scan_en   (scan_en),
    .gated_clk (pin_y_clk)
  );

  always_ff @(posedge pin_x_clk or negedge bus_rst_n) begin
    if (!bus_rst_n) begin
      pin_x <= 32'd0;
    end else begin
      pin_x <= cap_x_rd_data;
    end
  end

  always_ff @(posedge pin_y_clk or negedge bus_rst_n) begin
    if (!bus_rst_n) begin
      pin_y <= 32'd0;
    end else begin
      pin_y <= cap_y_rd_data;
    end
  end

  // core side receiver
  logic        stage_capture;
  logic        stage_execute;
  logic        stage_return;
  logic        core_idle;
  logic        core_take;
  logic [2:0]  core_command;
  logic [5:0]  core_address;
  logic [17:0] core_data;
  logic [2:0]  clear_mask;
  logic        return_load;
  logic [7:0]  settle_count;

  xpic_sync u_request_sync (
    .clk   (clk),
    .rst_n (core_rst_n),
    .d     (request),
    .q     (request_sync)
  );

  assign core_idle = ~(stage_capture | stage_execute | stage_return | core_ack);
  assign core_take = core_idle & request_sync;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      stage_capture <= 1'b0;
      stage_execute <= 1'b0;
      stage_return <= 1'b0;
      core_ack <= 1'b0;
    end else begin
      stage_capture <= core_take;
      stage_execute <= stage_capture;
      stage_return <= stage_execute;
      if (stage_return) begin
        core_ack <= 1'b1;
      end else if (!request_sync) begin
        core_ack <= 1'b0;
      end
    end
  end

  // held data taken on the rising request
  logic take_clk;

  xpic_clock_gate u_take_gate (
    .clk       (clk),
    .enable    (core_take),
    .scan_en   (scan_en),
    .gated_clk (take_clk)
  );

  always_ff @(posedge take_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      core_command <= COMMAND_CFG;
      core_address <= 6'd0;
      core_data <= 18'd0;
    end else begin
      core_command <= held_command;
      core_address <= held_address[5:0];
      core_data <= held_data[17:0];
    end
  end

  assign coef_index = core_address;
  assign coef_wdata = core_data[17:0];

  // command execution
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      cfg_freeze <= 8'hFF;
      cfg_mu_ff <= 4'd10;
      cfg_mu_fb <= 4'd10;
      cfg_order_x <= 3'd0;
      cfg_order_y <= 3'd0;
      cfg_order_now <= 1'b1;
      cfg_order_load <= 1'b0;
      cfg_deskew_x <= 8'd0;
      cfg_deskew_y <= 8'd0;
      cfg_deskew_load <= 1'b0;
      coef_wr <= 1'b0;
      coef_rd <= 1'b0;
      capture_start <= 1'b0;
      cfg_loaded <= 1'b0;
    end else begin
      cfg_order_load <= 1'b0;
      cfg_deskew_load <= 1'b0;
      coef_wr <= stage_capture & (core_command == COMMAND_COEF_WR);
      coef_rd <= stage_capture & (core_command == COMMAND_COEF_RD);
      capture_start <= stage_capture & (core_command == COMMAND_CAPTURE);
      if (stage_capture & (core_command == COMMAND_COMMIT)) begin
        cfg_loaded <= 1'b1;
      end
      if (stage_capture & (core_command == COMMAND_CFG)) begin
        case (core_address[3:0])
          INDEX_CTRL: cfg_freeze <= core_data[7:0];
          INDEX_MU: begin
            cfg_mu_ff <= core_data[3:0];
            cfg_mu_fb <= core_data[11:8];
          end
          INDEX_QAM: begin
            cfg_order_x <= core_data[2:0];
            cfg_order_y <= core_data[10:8];
            cfg_order_now <= ~cfg_loaded;
            cfg_order_load <= 1'b1;
          end
          INDEX_DESKEW_X: begin
            cfg_deskew_x <= core_data[7:0];
            cfg_deskew_load <= 1'b1;
          end
          INDEX_DESKEW_Y: begin
            cfg_deskew_y <= core_data[7:0];
            cfg_deskew_load <= 1'b1;
          end
          default: ;
        endcase
      end
    end
  end

  // sticky flags, a new event wins over a clear
  assign clear_mask = (stage_capture & (core_command == COMMAND_CLEAR)) ? core_data[2:0] : 3'b000;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      overflow_flag <= 1'b0;
      mismatch_flag <= 1'b0;
    end else begin
      overflow_flag <= overflow_event | (overflow_flag & ~clear_mask[0]);
      mismatch_flag <= mismatch_event | (mismatch_flag & ~clear_mask[1]);
    end
  end

  // capture done, a start wins over a completion and a completion over a
  // clear; cleared by the core reset with the capture unit
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      capture_done_flag <= 1'b0;
    end else begin
      capture_done_flag <= ~capture_start & (capture_complete | (capture_done_flag & ~clear_mask[2]));
    end
  end

  // return data, coef_rdata is valid the cycle after coef_rd
  logic return_clk;

  assign return_load = stage_return & ((core_command == COMMAND_COEF_RD) | (core_command == COMMAND_STAT_RD));

  xpic_clock_gate u_return_gate (
    .clk       (clk),
    .enable    (return_load),
    .scan_en   (scan_en),
    .gated_clk (return_clk)
  );

  always_ff @(posedge return_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      core_return <= 32'd0;
    end else if (core_command == COMMAND_COEF_RD) begin
      core_return <= {{14{coef_rdata[17]}}, coef_rdata};
    end else begin
      core_return <= {frame_offset_valid, 15'd0, frame_offset};
    end
  end

  // symbols are taken from the 256th cycle after the core reset releases
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      settle_count <= 8'd0;
      core_ready <= 1'b0;
    end else begin
      if (settle_count != 8'd255) begin
        settle_count <= settle_count + 8'd1;
      end
      core_ready <= cfg_loaded & (settle_count[7:1] == 7'h7F);
    end
  end

endmodule
