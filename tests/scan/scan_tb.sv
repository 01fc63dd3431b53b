`timescale 1ns/1ps

module scan_tb;

  `include "chains.svh"

  localparam int CHAINS = 16;
  localparam int EXTRA_BITS = 200;        // bits compared after each chain has filled

  function automatic int longest();
    int result = 0;
    foreach (CHAIN_LENGTH[index]) begin
      result = (CHAIN_LENGTH[index] > result) ? CHAIN_LENGTH[index] : result;
    end
    return result;
  endfunction

  localparam int CYCLES = longest() + EXTRA_BITS;

  // SHIFT CLOCKS
  // All three clocks run at 100 MHz. They start high, so the first edge is the falling one that
  // drives the first bit.
  logic clk = 1;
  logic apb_pclk = 1;
  logic ts_clk = 1;
  always #5 clk = ~clk;
  always #5 apb_pclk = ~apb_pclk;
  always #5 ts_clk = ~ts_clk;

  // PORTS
  logic rst_n = 0;
  logic apb_presetn = 0;
  logic test_mode = 1;
  logic scan_en = 1;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  logic cmd_valid = 0;
  logic cmd_ready;
  logic [255:0] cmd_data = '0;
  logic cmd_last = 0;
  logic cpl_valid;
  logic cpl_ready = 0;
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
  logic sgl_arready = 0;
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
  logic pld_awready = 0;
  logic [63:0] pld_awaddr;
  logic [3:0] pld_awid;
  logic [7:0] pld_awlen;
  logic [2:0] pld_awsize;
  logic [1:0] pld_awburst;
  logic [3:0] pld_awcache;
  logic [2:0] pld_awprot;
  logic pld_wvalid;
  logic pld_wready = 0;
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
  logic tx_ready = 0;
  logic [255:0] tx_data;
  logic tx_sop;
  logic tx_eop;
  logic [4:0] tx_mty;

  pheasant_iser dut (.*);

  // PATTERN AND CHECK
  // Each chain gets its own pseudo-random sequence. After a chain of n flops has filled, the bit
  // driven n falling edges earlier must come out, inverted when n is odd.
  logic [31:0] lfsr [CHAINS];
  bit [CHAINS-1:0] sent [CYCLES];
  int compared [CHAINS];
  int mismatches [CHAINS];
  int failed_chains = 0;

  initial begin
    foreach (lfsr[chain]) begin
      lfsr[chain] = 32'h1234_5678 ^ (chain * 32'h0101_0101 + 1);
    end

    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= CHAIN_LENGTH[chain]) begin
          automatic logic expected = sent[cycle - CHAIN_LENGTH[chain]][chain] ^ CHAIN_INVERTS[chain];
          compared[chain]++;
          if (scan_out[chain] !== expected) begin
            mismatches[chain]++;
            if (mismatches[chain] <= 3) begin
              $display("SCAN: chain %0d bit %0d came out %b, expected %b", chain, cycle - CHAIN_LENGTH[chain], scan_out[chain], expected);
            end
          end
        end
        sent[cycle][chain] = lfsr[chain][0];
        lfsr[chain] = {lfsr[chain][30:0], lfsr[chain][31] ^ lfsr[chain][21] ^ lfsr[chain][1] ^ lfsr[chain][0]};
      end
      scan_in = sent[cycle];
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("SCAN: chain %0d, %0d flops, %0d bits compared, %0d mismatches", chain, CHAIN_LENGTH[chain], compared[chain], mismatches[chain]);
      if (mismatches[chain] > 0 || compared[chain] < EXTRA_BITS) begin
        failed_chains++;
      end
    end
    if (failed_chains > 0) begin
      $error("SCAN FAIL: %0d of %0d chains did not shift", failed_chains, CHAINS);
    end else begin
      $display("SCAN PASS: %0d chains shifted over %0d cycles at 100 MHz", CHAINS, CYCLES);
    end
    $finish;
  end

endmodule
