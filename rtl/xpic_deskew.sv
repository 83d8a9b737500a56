module xpic_deskew (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        core_ready,

  input  logic        in_x_valid,
  input  logic        in_x_frame,
  input  logic [11:0] in_x_i,
  input  logic [11:0] in_x_q,
  input  logic        in_y_valid,
  input  logic        in_y_frame,
  input  logic [11:0] in_y_i,
  input  logic [11:0] in_y_q,

  input  logic [7:0]  deskew_x,
  input  logic [7:0]  deskew_y,
  input  logic        deskew_load,

  output logic        sram_x_wr_en,
  output logic [7:0]  sram_x_wr_addr,
  output logic [31:0] sram_x_wr_data,
  output logic        sram_x_rd_en,
  output logic [7:0]  sram_x_rd_addr,
  input  logic [31:0] sram_x_rd_data,
  output logic        sram_y_wr_en,
  output logic [7:0]  sram_y_wr_addr,
  output logic [31:0] sram_y_wr_data,
  output logic        sram_y_rd_en,
  output logic [7:0]  sram_y_rd_addr,
  input  logic [31:0] sram_y_rd_data,

  output logic        sym_en,
  output logic        pair_x_frame,
  output logic [3:0][11:0] pair_x_i,
  output logic [3:0][11:0] pair_x_q,
  output logic        pair_y_frame,
  output logic [3:0][11:0] pair_y_i,
  output logic [3:0][11:0] pair_y_q,

  output logic        overflow_event,
  output logic        mismatch_event,
  output logic [15:0] frame_offset,
  output logic        frame_offset_valid
);

  // with 255 symbols of skew and the lagging stream 2 cycles late, the leading
  // stream holds up to 261 symbols between its sram write and the pairing,
  // which is 256 sram words plus 5 flip-flop entries (reads in flight included)
  localparam int DEPTH = 5;

  // stream 0 is x, stream 1 is y
  logic [1:0]                  port_valid;
  logic [1:0]                  port_frame;
  logic [1:0][23:0]            port_sample;
  logic [1:0][7:0]             deskew_count;
  logic [1:0][31:0]            read_data;

  logic [1:0]                  stage_valid;
  logic [1:0]                  stage_frame;
  logic [1:0][23:0]            stage_sample;

  logic [1:0][7:0]             discard_left;
  logic [1:0]                  hunting;
  logic [1:0]                  keep;

  logic [1:0][8:0]             write_pointer;
  logic [1:0][8:0]             read_pointer;
  logic [1:0]                  sram_full;
  logic [1:0]                  sram_empty;
  logic [1:0]                  write_accept;
  logic [1:0]                  overflow_hit;
  logic [1:0]                  read_issue;

  logic [1:0]                  read_pending;
  logic [1:0]                  pin_valid;
  logic [1:0][24:0]            pin_word;

  logic [1:0][DEPTH-1:0][24:0] fifo_word;
  logic [1:0][2:0]             fifo_head;
  logic [1:0][2:0]             fifo_tail;
  logic [1:0][2:0]             fifo_count;
  logic [1:0][2:0]             occupancy;
  logic [1:0]                  fifo_push;
  logic [1:0]                  fifo_pop;
  logic [1:0]                  available;
  logic [1:0][24:0]            head_word;

  logic [1:0][15:0]            symbol_count;
  logic [1:0][15:0]            marker_count;
  logic [1:0]                  marker_seen;

  logic                        pair_pop;
  logic                        mismatch;
  logic                        flush;

  assign port_valid[0] = in_x_valid;
  assign port_frame[0] = in_x_frame;
  assign port_sample[0] = {in_x_i, in_x_q};
  assign deskew_count[0] = deskew_x;
  assign read_data[0] = sram_x_rd_data;
  assign port_valid[1] = in_y_valid;
  assign port_frame[1] = in_y_frame;
  assign port_sample[1] = {in_y_i, in_y_q};
  assign deskew_count[1] = deskew_y;
  assign read_data[1] = sram_y_rd_data;

  // pairing and flush
  assign pair_pop = available[0] & available[1];
  assign mismatch = pair_pop & (head_word[0][24] != head_word[1][24]);
  assign flush = overflow_hit[0] | overflow_hit[1] | mismatch | deskew_load;

  for (genvar s = 0; s < 2; s++) begin : g_stream

    // input register
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        stage_valid[s] <= 1'b0;
        stage_frame[s] <= 1'b0;
        stage_sample[s] <= '0;
      end else begin
        stage_valid[s] <= port_valid[s] & core_ready;
        stage_frame[s] <= port_frame[s];
        stage_sample[s] <= port_sample[s];
      end
    end

    // discard and frame hunt
    assign keep[s] = stage_valid[s] & (discard_left[s] == 8'd0) & (~hunting[s] | stage_frame[s]);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        discard_left[s] <= 8'd0;
        hunting[s] <= 1'b0;
      end else if (deskew_load) begin
        discard_left[s] <= deskew_count[s];
        hunting[s] <= 1'b0;
      end else if (flush) begin
        discard_left[s] <= 8'd0;
        hunting[s] <= 1'b1;
      end else if (stage_valid[s]) begin
        if (discard_left[s] != 8'd0) begin
          discard_left[s] <= discard_left[s] - 8'd1;
        end else if (stage_frame[s]) begin
          hunting[s] <= 1'b0;
        end
      end
    end

    // sram fifo
    // pointers carry a wrap bit. a write needs a free word and a read a filled
    // one, so a write and a read in one cycle never share an address.
    assign sram_full[s] = (write_pointer[s][8] != read_pointer[s][8]) & (write_pointer[s][7:0] == read_pointer[s][7:0]);
    assign sram_empty[s] = write_pointer[s] == read_pointer[s];
    assign write_accept[s] = keep[s] & ~sram_full[s];
    assign overflow_hit[s] = keep[s] & sram_full[s];
    assign occupancy[s] = fifo_count[s] + {2'b00, read_pending[s]} + {2'b00, pin_valid[s]};
    assign read_issue[s] = ~sram_empty[s] & ((occupancy[s] < 3'(DEPTH)) | pair_pop);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        write_pointer[s] <= 9'd0;
        read_pointer[s] <= 9'd0;
        read_pending[s] <= 1'b0;
        pin_valid[s] <= 1'b0;
      end else if (flush) begin
        write_pointer[s] <= 9'd0;
        read_pointer[s] <= 9'd0;
        read_pending[s] <= 1'b0;
        pin_valid[s] <= 1'b0;
      end else begin
        if (write_accept[s]) begin
          write_pointer[s] <= write_pointer[s] + 9'd1;
        end
        if (read_issue[s]) begin
          read_pointer[s] <= read_pointer[s] + 9'd1;
        end
        read_pending[s] <= read_issue[s];
        pin_valid[s] <= read_pending[s];
      end
    end

    // read data straight from the sram pins
    logic        pin_clk;
    logic [24:0] pin_register;

    xpic_clock_gate u_pin_gate (
      .clk       (clk),
      .enable    (read_pending[s]),
      .scan_en   (scan_en),
      .gated_clk (pin_clk)
    );

    always_ff @(posedge pin_clk or negedge rst_n) begin
      if (!rst_n) begin
        pin_register <= '0;
      end else begin
        pin_register <= read_data[s][24:0];
      end
    end

    assign pin_word[s] = pin_register;

    // flip-flop fifo, bypassed by the pin register when empty
    assign available[s] = pin_valid[s] | (fifo_count[s] != 3'd0);
    assign head_word[s] = (fifo_count[s] == 3'd0) ? pin_word[s] : fifo_word[s][fifo_head[s]];
    assign fifo_pop[s] = pair_pop & (fifo_count[s] != 3'd0);
    assign fifo_push[s] = pin_valid[s] & ~(pair_pop & (fifo_count[s] == 3'd0));

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        fifo_head[s] <= 3'd0;
        fifo_tail[s] <= 3'd0;
        fifo_count[s] <= 3'd0;
      end else if (flush) begin
        fifo_head[s] <= 3'd0;
        fifo_tail[s] <= 3'd0;
        fifo_count[s] <= 3'd0;
      end else begin
        if (fifo_push[s]) begin
          fifo_tail[s] <= (fifo_tail[s] == 3'(DEPTH - 1)) ? 3'd0 : fifo_tail[s] + 3'd1;
        end
        if (fifo_pop[s]) begin
          fifo_head[s] <= (fifo_head[s] == 3'(DEPTH - 1)) ? 3'd0 : fifo_head[s] + 3'd1;
        end
        fifo_count[s] <= fifo_count[s] + {2'b00, fifo_push[s]} - {2'b00, fifo_pop[s]};
      end
    end

    for (genvar e = 0; e < DEPTH; e++) begin : g_entry
      logic        entry_clk;
      logic [24:0] entry_register;

      xpic_clock_gate u_entry_gate (
        .clk       (clk),
        .enable    (fifo_push[s] & (fifo_tail[s] == 3'(e))),
        .scan_en   (scan_en),
        .gated_clk (entry_clk)
      );

      always_ff @(posedge entry_clk or negedge rst_n) begin
        if (!rst_n) begin
          entry_register <= '0;
        end else begin
          entry_register <= pin_word[s];
        end
      end

      assign fifo_word[s][e] = entry_register;
    end

    // frame offset counters
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        symbol_count[s] <= 16'd0;
        marker_count[s] <= 16'd0;
        marker_seen[s] <= 1'b0;
      end else if (stage_valid[s]) begin
        symbol_count[s] <= symbol_count[s] + 16'd1;
        if (stage_frame[s]) begin
          marker_count[s] <= symbol_count[s];
          marker_seen[s] <= 1'b1;
        end
      end
    end

  end

  // sram ports
  assign sram_x_wr_en = write_accept[0];
  assign sram_x_wr_addr = write_pointer[0][7:0];
  assign sram_x_wr_data = {7'd0, stage_frame[0], stage_sample[0]};
  assign sram_x_rd_en = read_issue[0];
  assign sram_x_rd_addr = read_pointer[0][7:0];
  assign sram_y_wr_en = write_accept[1];
  assign sram_y_wr_addr = write_pointer[1][7:0];
  assign sram_y_wr_data = {7'd0, stage_frame[1], stage_sample[1]};
  assign sram_y_rd_en = read_issue[1];
  assign sram_y_rd_addr = read_pointer[1][7:0];

  // pair register
  logic                        pair_clk;

  xpic_clock_gate u_pair_gate (
    .clk       (clk),
    .enable    (pair_pop),
    .scan_en   (scan_en),
    .gated_clk (pair_clk)
  );

  always_ff @(posedge pair_clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_x_frame <= 1'b0;
      pair_y_frame <= 1'b0;
    end else begin
      pair_x_frame <= head_word[0][24];
      pair_y_frame <= head_word[1][24];
    end
  end

  // one data copy per feedforward multiplier, because a single register
  // would need a deep buffer tree ahead of the products. keep stops
  // synthesis from merging the copies
  for (genvar copy = 0; copy < 4; copy++) begin : g_pair_copy
    (* keep *)
    always_ff @(posedge pair_clk or negedge rst_n) begin
      if (!rst_n) begin
        pair_x_i[copy] <= 12'd0;
        pair_x_q[copy] <= 12'd0;
        pair_y_i[copy] <= 12'd0;
        pair_y_q[copy] <= 12'd0;
      end else begin
        pair_x_i[copy] <= head_word[0][23:12];
        pair_x_q[copy] <= head_word[0][11:0];
        pair_y_i[copy] <= head_word[1][23:12];
        pair_y_q[copy] <= head_word[1][11:0];
      end
    end
  end

  // events and offset
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sym_en <= 1'b0;
      overflow_event <= 1'b0;
      mismatch_event <= 1'b0;
      frame_offset <= 16'd0;
      frame_offset_valid <= 1'b0;
    end else begin
      sym_en <= pair_pop & ~mismatch;
      overflow_event <= overflow_hit[0] | overflow_hit[1];
      mismatch_event <= mismatch;
      frame_offset <= marker_count[0] - marker_count[1];
      frame_offset_valid <= marker_seen[0] & marker_seen[1];
    end
  end

endmodule
