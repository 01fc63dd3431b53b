// Staging FIFO of 1,024 payload beats in four single-port SRAMs.
module stage_buf (
  input  logic clk,
  input  logic rst_n,
  input  logic test_enable,

  input  logic wr_valid,
  input  logic [255:0] wr_data,

  output logic rd_valid,
  input  logic rd_ready,
  output logic [255:0] rd_data,

  output logic stall
);

  localparam int PAIRS = 512;
  localparam int CAPACITY = 2 * PAIRS;
  localparam int PAIR_AW = $clog2(PAIRS);
  localparam int COUNT_W = $clog2(CAPACITY) + 1;

  // Room kept free when stall rises. It covers the beats still owed by the
  // realigner's FIFO and pipeline, the parser's registers and the cycles
  // until rx_ready falls (about 30), plus the usual margin of ten.
  localparam int STALL_ROOM = 40;

  // CYCLE PHASE
  logic phase;                          // 0 writes a pair, 1 reads one

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= 1'b0;
    end else begin
      phase <= !phase;
    end
  end

  // PAIR ASSEMBLY
  logic pending_valid;
  logic [255:0] pending_data;
  logic pair_valid;
  logic [511:0] pair_data;
  logic [PAIR_AW:0] wr_ptr;
  logic [PAIR_AW:0] rd_ptr;
  logic pair_write;
  logic pair_read;
  logic bypass;
  logic read_half;
  logic [1:0] held [2];                 // beats left in each capture register
  logic pending_gclk;
  logic pair_gclk;

  assign read_half = rd_ptr[0];
  assign pair_write = !phase & pair_valid;
  assign pair_read = phase & (wr_ptr != rd_ptr) & (held[read_half] == 2'd0);

  // A lone beat with nothing ahead of it in the SRAMs skips them and goes
  // straight to the next capture register, so it never waits for a partner.
  // Both pointers step over the pair slot it would have used.
  assign bypass = pending_valid & !wr_valid & !pair_valid & (wr_ptr == rd_ptr) & (held[read_half] == 2'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_valid <= 1'b0;
      pair_valid <= 1'b0;
      wr_ptr <= '0;
    end else begin
      if (wr_valid) begin
        pending_valid <= !pending_valid;
      end else if (bypass) begin
        pending_valid <= 1'b0;
      end

      if (wr_valid & pending_valid) begin
        pair_valid <= 1'b1;
      end else if (pair_write) begin
        pair_valid <= 1'b0;
      end

      if (pair_write | bypass) begin
        wr_ptr <= wr_ptr + 1'b1;
      end
    end
  end

  clock_gate u_pending_gate (
    .clk(clk),
    .enable(wr_valid & !pending_valid),
    .test_enable(test_enable),
    .gclk(pending_gclk)
  );

  clock_gate u_pair_gate (
    .clk(clk),
    .enable(wr_valid & pending_valid),
    .test_enable(test_enable),
    .gclk(pair_gclk)
  );

  always_ff @(posedge pending_gclk) begin
    pending_data <= wr_data;
  end

  always_ff @(posedge pair_gclk) begin
    pair_data <= {wr_data, pending_data};
  end

  // SRAM HALVES
  logic [255:0] sram_rdata [4];
  logic [7:0] sram_addr;

  assign sram_addr = phase ? rd_ptr[PAIR_AW-1:1] : wr_ptr[PAIR_AW-1:1];

  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    localparam int HALF = bank / 2;
    localparam int LANE = bank % 2;
    logic access;

    assign access = (pair_write & (wr_ptr[0] == HALF[0])) | (pair_read & (read_half == HALF[0]));

    sram_256x256 u_sram (
      .clk(clk),
      .test_enable(test_enable),
      .ce(access),
      .we(!phase),
      .addr(sram_addr),
      .wdata(pair_data[256*LANE +: 256]),
      .rdata(sram_rdata[bank])
    );
  end

  // READ CAPTURE
  logic capture;
  logic capture_half;
  logic [255:0] cap_low [2];
  logic [255:0] cap_high [2];
  logic head;                           // capture register holding the oldest beat
  logic out_load;

  assign out_load = (!rd_valid | rd_ready) & (held[head] != 2'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      capture <= 1'b0;
      rd_ptr <= '0;
      held[0] <= 2'd0;
      held[1] <= 2'd0;
      head <= 1'b0;
      rd_valid <= 1'b0;
    end else begin
      capture <= pair_read;

      if (pair_read | bypass) begin
        rd_ptr <= rd_ptr + 1'b1;
      end

      for (int half = 0; half < 2; half++) begin
        if (capture & (capture_half == half[0])) begin
          held[half] <= 2'd2;
        end else if (bypass & (read_half == half[0])) begin
          held[half] <= 2'd1;
        end else if (out_load & (head == half[0])) begin
          held[half] <= held[half] - 1'b1;
        end
      end

      if (out_load & (held[head] == 2'd1)) begin
        head <= !head;
      end

      if (out_load) begin
        rd_valid <= 1'b1;
      end else if (rd_ready) begin
        rd_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    capture_half <= read_half;
  end

  // Read data is registered straight from each macro, before the half select.
  for (genvar half = 0; half < 2; half++) begin : g_capture
    logic fill;
    logic low_gclk;
    logic high_gclk;
    logic [255:0] low;
    logic [255:0] high;

    assign fill = capture & (capture_half == half[0]);

    clock_gate u_low_gate (
      .clk(clk),
      .enable(fill),
      .test_enable(test_enable),
      .gclk(low_gclk)
    );

    clock_gate u_high_gate (
      .clk(clk),
      .enable(fill | (bypass & (read_half == half[0]))),
      .test_enable(test_enable),
      .gclk(high_gclk)
    );

    always_ff @(posedge low_gclk) begin
      low <= sram_rdata[2*half];
    end

    always_ff @(posedge high_gclk) begin
      high <= fill ? sram_rdata[2*half+1] : pending_data;
    end

    assign cap_low[half] = low;
    assign cap_high[half] = high;
  end

  // OUTPUT REGISTER
  logic out_gclk;

  clock_gate u_out_gate (
    .clk(clk),
    .enable(out_load),
    .test_enable(test_enable),
    .gclk(out_gclk)
  );

  always_ff @(posedge out_gclk) begin
    rd_data <= (held[head] == 2'd2) ? cap_low[head] : cap_high[head];
  end

  // FILL LEVEL
  logic [COUNT_W-1:0] count;
  logic [COUNT_W-1:0] count_next;
  logic read_fire;

  assign read_fire = rd_valid & rd_ready;
  assign count_next = count + wr_valid - read_fire;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
      stall <= 1'b0;
    end else begin
      count <= count_next;
      stall <= count_next > COUNT_W'(CAPACITY - STALL_ROOM);
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n) count <= COUNT_W'(CAPACITY));

endmodule
