`timescale 1ns/100fs

module xcheck_tb;
  import iser_pkg::*;

  localparam real CLK_HALF = 0.4165;
  localparam real APB_HALF = 5.0;
  localparam real TS_HALF = 25.0;
  localparam int RESET_CYCLES = 300;      // covers three ts_clk edges
  localparam int IDLE_CYCLES = 400;
  localparam int TRAFFIC_CYCLES = 800;
  localparam int QP = 5;

  logic clk = 0;
  logic apb_pclk = 0;
  logic ts_clk = 0;
  always #(CLK_HALF) clk = ~clk;
  always #(APB_HALF) apb_pclk = ~apb_pclk;
  always #(TS_HALF) ts_clk = ~ts_clk;

  logic rst_n = 0;
  logic apb_presetn = 0;

  logic cmd_valid = 0;
  logic cmd_ready;
  logic [255:0] cmd_data = '0;
  logic cmd_last = 0;
  logic cpl_valid;
  logic cpl_ready = 1;
  logic [127:0] cpl_data;

  logic apb_psel = 0;
  logic apb_penable = 0;
  logic apb_pwrite = 0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;

  logic sgl_arvalid;
  logic sgl_arready = 1;
  logic [63:0] sgl_araddr;
  logic [3:0] sgl_arid;
  logic [7:0] sgl_arlen;
  logic [2:0] sgl_arsize;
  logic [1:0] sgl_arburst;
  logic [3:0] sgl_arcache;
  logic [2:0] sgl_arprot;
  logic sgl_rvalid = 0;
  logic sgl_rready;
  logic [255:0] sgl_rdata = '0;
  logic [3:0] sgl_rid = '0;
  logic [1:0] sgl_rresp = '0;
  logic sgl_rlast = 0;

  logic pld_awvalid;
  logic pld_awready = 1;
  logic [63:0] pld_awaddr;
  logic [3:0] pld_awid;
  logic [7:0] pld_awlen;
  logic [2:0] pld_awsize;
  logic [1:0] pld_awburst;
  logic [3:0] pld_awcache;
  logic [2:0] pld_awprot;
  logic pld_wvalid;
  logic pld_wready = 1;
  logic [255:0] pld_wdata;
  logic [31:0] pld_wstrb;
  logic pld_wlast;
  logic pld_bvalid = 0;
  logic pld_bready;
  logic [3:0] pld_bid = '0;
  logic [1:0] pld_bresp = '0;

  logic rx_valid = 0;
  logic rx_ready;
  logic [255:0] rx_data = '0;
  logic rx_sop = 0;
  logic rx_eop = 0;
  logic [4:0] rx_mty = '0;

  logic tx_valid;
  logic tx_ready = 1;
  logic [255:0] tx_data;
  logic tx_sop;
  logic tx_eop;
  logic [4:0] tx_mty;

  logic scan_en = 0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;
  logic test_mode = 0;

  pheasant_iser dut (.*);

  // CONTROL OUTPUTS
  logic [11:0] clk_controls;
  assign clk_controls = {cmd_ready, cpl_valid, sgl_arvalid, sgl_rready, pld_awvalid, pld_wvalid,
                         pld_wlast, pld_bready, rx_ready, tx_valid, tx_sop, tx_eop};
  localparam string CLK_NAMES [12] = '{"cmd_ready", "cpl_valid", "sgl_arvalid", "sgl_rready",
                                       "pld_awvalid", "pld_wvalid", "pld_wlast", "pld_bready",
                                       "rx_ready", "tx_valid", "tx_sop", "tx_eop"};
  logic [1:0] apb_controls;
  assign apb_controls = {apb_pready, apb_pslverr};
  localparam string APB_NAMES [2] = '{"apb_pready", "apb_pslverr"};

  // X CHECK
  // Checks start once the reset has reached the output registers: three edges through the
  // synchronizer and the unit replica, one more to the port register.
  bit skip_clk_reset;
  int clk_edges_in_reset = 0;
  int apb_edges_in_reset = 0;
  int clk_checked = 0;
  int apb_checked = 0;
  int unknowns = 0;
  int clk_unknowns [12];
  int apb_unknowns [2];
  bit done = 0;

  // Without a reset, checks start as soon as they would have after one.
  always @(posedge clk) begin
    if (!rst_n || skip_clk_reset) begin
      clk_edges_in_reset <= clk_edges_in_reset + 1;
    end
  end

  always @(posedge apb_pclk) begin
    if (!apb_presetn) begin
      apb_edges_in_reset <= apb_edges_in_reset + 1;
    end
  end

  always @(negedge clk) begin
    if (!done && clk_edges_in_reset >= 5) begin
      clk_checked++;
      foreach (CLK_NAMES[bit_index]) begin
        if ($isunknown(clk_controls[11 - bit_index])) begin
          unknowns++;
          clk_unknowns[bit_index]++;
          if (unknowns <= 10) begin
            $display("XCHECK: %s is unknown (%b) at %0.3f ns", CLK_NAMES[bit_index], clk_controls[11 - bit_index], $realtime);
          end
        end
      end
    end
  end

  always @(negedge apb_pclk) begin
    if (!done && apb_edges_in_reset >= 4) begin
      apb_checked++;
      foreach (APB_NAMES[bit_index]) begin
        if ($isunknown(apb_controls[1 - bit_index])) begin
          unknowns++;
          apb_unknowns[bit_index]++;
          if (unknowns <= 10) begin
            $display("XCHECK: %s is unknown (%b) at %0.3f ns", APB_NAMES[bit_index], apb_controls[1 - bit_index], $realtime);
          end
        end
      end
    end
  end

  // APB MASTER
  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] data);
    @(negedge apb_pclk);
    apb_psel = 1;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = data;
    @(negedge apb_pclk);
    apb_penable = 1;
    do begin
      @(posedge apb_pclk);
    end while (apb_pready !== 1'b1);
    @(negedge apb_pclk);
    apb_psel = 0;
    apb_penable = 0;
    apb_pwrite = 0;
  endtask

  // COMMAND SOURCE
  int cmd_beats = 0;

  task automatic send_command(input logic [31:0] handle, input bit data_in);
    logic [255:0] beats [4];
    beats[0] = '0;
    beats[0][7:0] = CMD_SCSI;
    beats[0][8] = data_in;
    beats[0][31:16] = data_in ? 16'd1 : 16'd0;
    beats[0][63:32] = handle;
    beats[0][87:64] = QP;
    beats[0][127:96] = data_in ? 32'd4096 : 32'd0;
    beats[0][191:128] = 64'h0000_0000_0001_0000;
    beats[1] = '0;
    beats[1][7:0] = 8'h01;                 // SCSI Command
    beats[1][15:8] = data_in ? 8'hC0 : 8'h80;
    beats[2] = '0;
    beats[3] = '0;
    foreach (beats[index]) begin
      @(negedge clk);
      cmd_valid = 1;
      cmd_data = beats[index];
      cmd_last = (index == 3);
      do begin
        @(posedge clk);
      end while (cmd_ready !== 1'b1);
      cmd_beats++;
    end
    @(negedge clk);
    cmd_valid = 0;
    cmd_last = 0;
    cmd_data = '0;
  endtask

  // SCATTER-LIST MEMORY
  // Every element read is one 4 KB page at 1 MB.
  int ar_count = 0;
  int r_beats = 0;

  initial begin
    forever begin
      @(posedge clk);
      if (sgl_arvalid === 1'b1 && sgl_arready) begin
        automatic int length = sgl_arlen + 1;
        ar_count++;
        for (int beat = 0; beat < length; beat++) begin
          @(negedge clk);
          sgl_rvalid = 1;
          sgl_rdata = {2{32'd0, 32'd4096, 64'h0000_0000_0010_0000}};
          sgl_rlast = (beat == length - 1);
          do begin
            @(posedge clk);
          end while (sgl_rready !== 1'b1);
          r_beats++;
        end
        @(negedge clk);
        sgl_rvalid = 0;
        sgl_rlast = 0;
        sgl_rdata = '0;
      end
    end
  end

  // COMPLETION SINK
  int cpl_count = 0;

  always @(posedge clk) begin
    if (cpl_valid === 1'b1 && cpl_ready) begin
      cpl_count++;
    end
  end

  // PAYLOAD MEMORY
  int aw_count = 0;
  int w_beats = 0;
  int b_owed = 0;
  int b_count = 0;

  always @(posedge clk) begin
    if (pld_awvalid === 1'b1 && pld_awready) begin
      aw_count++;
    end
    if (pld_wvalid === 1'b1 && pld_wready) begin
      w_beats++;
      if (pld_wlast === 1'b1) begin
        b_owed++;
      end
    end
    if (pld_bvalid && pld_bready === 1'b1) begin
      b_count++;
      b_owed--;
    end
  end

  always @(negedge clk) begin
    pld_bvalid = (b_owed > 0);
  end

  // TRANSPORT SINK
  // The STag, read VA and task tag of the outgoing command are kept for the packets that answer it.
  int tx_beats = 0;
  int tx_packets = 0;
  int tx_index = 0;
  logic [31:0] read_stag = '0;
  logic [63:0] read_va = '0;
  logic [31:0] task_tag = '0;

  function automatic logic [7:0] byte_of(logic [255:0] beat, int index);
    return beat[8 * index +: 8];
  endfunction

  always @(posedge clk) begin
    if (tx_valid === 1'b1 && tx_ready) begin
      tx_beats++;
      tx_index = (tx_sop === 1'b1) ? 0 : tx_index + 1;
      if (tx_index == 1) begin
        read_stag = {byte_of(tx_data, 16), byte_of(tx_data, 17), byte_of(tx_data, 18), byte_of(tx_data, 19)};
        for (int index = 20; index < 28; index++) begin
          read_va = {read_va[55:0], byte_of(tx_data, index)};
        end
      end
      if (tx_index == 2) begin
        task_tag = {byte_of(tx_data, 12), byte_of(tx_data, 13), byte_of(tx_data, 14), byte_of(tx_data, 15)};
      end
      if (tx_eop === 1'b1) begin
        tx_packets++;
      end
    end
  end

  // TRANSPORT SOURCE
  int rx_beats = 0;

  task automatic send_packet(input logic [255:0] beats [], input int last_mty);
    foreach (beats[index]) begin
      @(negedge clk);
      rx_valid = 1;
      rx_data = beats[index];
      rx_sop = (index == 0);
      rx_eop = (index == beats.size() - 1);
      rx_mty = rx_eop ? last_mty[4:0] : 5'd0;
      do begin
        @(posedge clk);
      end while (rx_ready !== 1'b1);
      rx_beats++;
    end
    @(negedge clk);
    rx_valid = 0;
    rx_sop = 0;
    rx_eop = 0;
    rx_mty = '0;
    rx_data = '0;
  endtask

  task automatic send_write_only();
    hdr_beat_t header;
    logic [255:0] beats [];
    header = '0;
    header.opcode = OP_WRITE_ONLY;
    header.dest_qp = QP;
    header.pay_len = 13'd64;
    header.reth_va = read_va;
    header.reth_rkey = read_stag;
    header.reth_dma_len = 32'd64;
    beats = new[3];
    beats[0] = header;
    beats[1] = {8{32'hA5A5_0001}};
    beats[2] = {8{32'hA5A5_0002}};
    send_packet(beats, 0);
  endtask

  task automatic send_response();
    hdr_beat_t header;
    logic [255:0] beats [];
    header = '0;
    header.opcode = OP_SEND_ONLY;
    header.dest_qp = QP;
    header.pay_len = 13'd76;
    beats = new[4];
    beats[0] = header;
    beats[1] = '0;
    beats[1][7:0] = 8'h10;                 // iSER control type
    beats[1][8 * 28 +: 8] = 8'h21;          // SCSI Response
    beats[2] = '0;
    beats[2][8 * 12 +: 32] = {task_tag[7:0], task_tag[15:8], task_tag[23:16], task_tag[31:24]};
    beats[3] = '0;
    send_packet(beats, 20);
  endtask

  // SEQUENCE
  // The unit resets are unknown until rst_n has passed the synchronizer and the replicas, so the
  // design's assertions wait for the same five edges as the X check.
  initial begin
    $assertoff(0, dut);
    wait (clk_edges_in_reset >= 5);
    $asserton(0, dut);
  end

  initial begin
    skip_clk_reset = $test$plusargs("skip_clk_reset");
    if (skip_clk_reset) begin
      rst_n = 1;
      $display("XCHECK: rst_n is never asserted in this run");
    end
    repeat (RESET_CYCLES) @(negedge clk);
    rst_n = 1;
    apb_presetn = 1;

    // Idle with every ready high and no request.
    repeat (IDLE_CYCLES) @(negedge clk);

    // Configuration, one unmapped read and the identity.
    apb_access(1, 12'h008, 32'd0);
    apb_access(1, 12'h00C, 32'd0);
    apb_access(1, 12'h004, 32'd1);
    apb_access(0, 12'h000, 32'd0);
    apb_access(0, 12'h0F0, 32'd0);
    apb_access(1, 12'h040, 32'd1);

    // A no-data command, then a data-in command, its payload and its response.
    // Each step has a time limit, so that a stalled port ends the step and not the run.
    fork
      begin
        send_command(32'h0000_1001, 0);
        send_command(32'h0000_1002, 1);
        wait (tx_packets >= 2);
        send_write_only();
        send_response();
      end
      repeat (TRAFFIC_CYCLES) @(negedge clk);
    join_any
    disable fork;
    @(negedge clk);
    cmd_valid = 0;
    rx_valid = 0;
    repeat (IDLE_CYCLES) @(negedge clk);
    apb_access(0, 12'h010, 32'd0);
    apb_access(0, 12'h044, 32'd0);
    done = 1;

    $display("XCHECK: traffic cmd beats %0d, AR %0d, R beats %0d, TX beats %0d in %0d packets, RX beats %0d, AW %0d, W beats %0d, B %0d, completions %0d",
             cmd_beats, ar_count, r_beats, tx_beats, tx_packets, rx_beats, aw_count, w_beats, b_count, cpl_count);
    foreach (CLK_NAMES[bit_index]) begin
      if (clk_unknowns[bit_index] > 0) begin
        $display("XCHECK: %s unknown at %0d of %0d clk checks", CLK_NAMES[bit_index], clk_unknowns[bit_index], clk_checked);
      end
    end
    foreach (APB_NAMES[bit_index]) begin
      if (apb_unknowns[bit_index] > 0) begin
        $display("XCHECK: %s unknown at %0d of %0d apb_pclk checks", APB_NAMES[bit_index], apb_unknowns[bit_index], apb_checked);
      end
    end
    if (unknowns > 0) begin
      $error("XCHECK FAIL: %0d unknown control outputs over %0d clk and %0d apb_pclk checks", unknowns, clk_checked, apb_checked);
    end else if (cmd_beats == 0) begin
      $error("XCHECK FAIL: the command port accepted no beat, so the traffic phase ran idle");
    end else begin
      $display("XCHECK PASS: 14 control outputs known at %0d clk and %0d apb_pclk checks", clk_checked, apb_checked);
    end
    $finish;
  end

  // Time limit, in case a handshake never completes.
  initial begin
    #(20000.0);
    $error("XCHECK FAIL: time limit reached, cmd beats %0d, TX packets %0d", cmd_beats, tx_packets);
    $finish;
  end

endmodule
