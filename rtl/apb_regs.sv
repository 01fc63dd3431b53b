// APB register file with its configuration, counter and sensor crossings.
module apb_regs
  import iser_pkg::*;
(
  input  logic pclk,
  input  logic prst_n,
  input  logic psel,
  input  logic penable,
  input  logic pwrite,
  input  logic [11:0] paddr,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic pready,
  output logic pslverr,

  input  logic clk,
  input  logic clk_rst_n,
  output cfg_t cfg,
  output logic cfg_loaded,
  input  logic event_rkey_fail,
  input  logic event_tracker_full,
  input  logic event_bounds_fail,
  input  logic event_unknown_pkt,

  input  logic ts_clk,
  input  logic ts_rst_n,
  output logic sensor_en,
  output logic sensor_sel,
  input  logic sample_valid,
  input  logic sample_sel,
  input  logic [9:0] sample_code
);

  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CTRL = 12'h004;
  localparam logic [11:0] ADDR_QP_BASE = 12'h008;
  localparam logic [11:0] ADDR_TASK_ATTR = 12'h00C;
  localparam logic [11:0] ADDR_STATUS = 12'h010;
  localparam logic [11:0] ADDR_RKEY_FAIL = 12'h020;
  localparam logic [11:0] ADDR_TRACKER_FULL = 12'h024;
  localparam logic [11:0] ADDR_BOUNDS_FAIL = 12'h028;
  localparam logic [11:0] ADDR_UNKNOWN_PKT = 12'h02C;
  localparam logic [11:0] ADDR_SENSOR_CTRL = 12'h040;
  localparam logic [11:0] ADDR_SENSOR_DATA = 12'h044;
  localparam logic [31:0] ID_VALUE = 32'h5049_5345;
  localparam int COUNTERS = 4;

  // APB DOMAIN STATE
  logic ctrl_enable;
  logic [14:0] qp_base;
  logic [7:0] task_attr;
  logic [9:0] sensor_code;
  logic sensor_chan;
  logic sensor_new;

  logic accept;
  logic read_access;
  logic write_access;
  logic [31:0] read_value;
  logic mapped;
  logic read_only;
  logic cfg_write;
  logic [COUNTERS-1:0] clear_write;

  logic loaded_seen;
  logic cfg_pending;
  logic cfg_busy;
  cfg_t cfg_word;
  logic cfg_arrived;
  cfg_t cfg_arrived_word;

  logic [COUNTERS-1:0] clear_pending;
  logic clear_parity;
  logic clear_send;
  logic clear_busy;
  logic clear_arrived;
  logic [COUNTERS-1:0] clear_word;

  logic [COUNTERS-1:0][15:0] count;
  logic [COUNTERS-1:0][15:0] count_base;
  logic [COUNTERS-1:0] count_event;
  logic snapshot_busy;
  logic snapshot_arrived;
  logic [COUNTERS-1:0][15:0] mirror;
  logic mirror_valid;
  logic [COUNTERS-1:0][15:0] count_view;

  logic sample_pending;
  logic sample_send;
  logic sample_busy;
  logic sample_arrived;
  logic [10:0] sample_word;

  // ACCESS PHASE RESPONSE
  // Side effects and the response are taken at the edge that ends the setup phase, so every
  // output comes from a register and an access completes in its first access cycle.
  assign accept = psel && !pready;
  assign read_access = accept && !pwrite;
  assign write_access = accept && pwrite;

  always_comb begin
    read_value = '0;
    mapped = 1'b1;
    read_only = 1'b0;
    case (paddr)
      ADDR_ID: begin
        read_value = ID_VALUE;
        read_only = 1'b1;
      end
      ADDR_CTRL: read_value = {31'b0, ctrl_enable};
      ADDR_QP_BASE: read_value = {17'b0, qp_base};
      ADDR_TASK_ATTR: read_value = {24'b0, task_attr};
      ADDR_STATUS: begin
        read_value = {30'b0, cfg_pending | cfg_busy, loaded_seen};
        read_only = 1'b1;
      end
      ADDR_RKEY_FAIL: read_value = {16'b0, count_view[0]};
      ADDR_TRACKER_FULL: read_value = {16'b0, count_view[1]};
      ADDR_BOUNDS_FAIL: read_value = {16'b0, count_view[2]};
      ADDR_UNKNOWN_PKT: read_value = {16'b0, count_view[3]};
      ADDR_SENSOR_CTRL: read_value = {30'b0, sensor_sel, sensor_en};
      ADDR_SENSOR_DATA: begin
        read_value = {sensor_new, 20'b0, sensor_chan, sensor_code};
        read_only = 1'b1;
      end
      default: mapped = 1'b0;
    endcase
  end

  always_ff @(posedge pclk) begin
    if (!prst_n) begin
      pready <= 1'b0;
      pslverr <= 1'b0;
    end else begin
      pready <= accept;
      pslverr <= accept && (!mapped || (pwrite && read_only));
    end
  end

  always_ff @(posedge pclk) begin
    prdata <= read_access ? read_value : '0;
  end

  // WRITABLE REGISTERS
  always_ff @(posedge pclk) begin
    if (!prst_n) begin
      ctrl_enable <= 1'b0;
      qp_base <= '0;
      task_attr <= '0;
      sensor_en <= 1'b0;
      sensor_sel <= 1'b0;
    end else if (write_access) begin
      case (paddr)
        ADDR_CTRL: ctrl_enable <= pwdata[0];
        ADDR_QP_BASE: qp_base <= pwdata[14:0];
        ADDR_TASK_ATTR: task_attr <= pwdata[7:0];
        ADDR_SENSOR_CTRL: begin
          sensor_en <= pwdata[0];
          sensor_sel <= pwdata[1];
        end
        default: ;
      endcase
    end
  end

  assign cfg_write = write_access
                     && (paddr == ADDR_CTRL || paddr == ADDR_QP_BASE || paddr == ADDR_TASK_ATTR);

  always_comb begin
    clear_write[0] = write_access && paddr == ADDR_RKEY_FAIL;
    clear_write[1] = write_access && paddr == ADDR_TRACKER_FULL;
    clear_write[2] = write_access && paddr == ADDR_BOUNDS_FAIL;
    clear_write[3] = write_access && paddr == ADDR_UNKNOWN_PKT;
  end

  // CONFIGURATION TRANSFER
  // A clk-domain reset drops cfg_loaded, and the low level seen here is the request for a new copy.
  sync_bit u_loaded_sync (
    .clk(pclk),
    .d(cfg_loaded),
    .q(loaded_seen)
  );

  always_ff @(posedge pclk) begin
    if (!prst_n) begin
      cfg_pending <= 1'b0;
    end else if (cfg_write || (!loaded_seen && !cfg_pending && !cfg_busy)) begin
      cfg_pending <= 1'b1;
    end else if (!cfg_busy) begin
      cfg_pending <= 1'b0;
    end
  end

  assign cfg_word.enable = ctrl_enable;
  assign cfg_word.qp_base = qp_base;
  assign cfg_word.tx_opcode_flags = task_attr[2:0];

  cdc_handshake #(
    .WIDTH($bits(cfg_t))
  ) u_cfg_cdc (
    .src_clk(pclk),
    .src_rst_n(prst_n),
    .src_valid(cfg_pending),
    .src_data(cfg_word),
    .src_busy(cfg_busy),
    .dst_clk(clk),
    .dst_rst_n(clk_rst_n),
    .dst_valid(cfg_arrived),
    .dst_data(cfg_arrived_word)
  );

  always_ff @(posedge clk) begin
    if (!clk_rst_n) begin
      cfg <= '0;
      cfg_loaded <= 1'b0;
    end else if (cfg_arrived) begin
      cfg <= cfg_arrived_word;
      cfg_loaded <= 1'b1;
    end
  end

  // COUNTER CLEAR
  // Every clear is followed by an empty transfer so that the request toggle rests low. A toggle
  // left high would return to zero at an APB reset and clear the counters a second time.
  assign clear_send = (|clear_pending) || clear_parity;

  always_ff @(posedge pclk) begin
    if (!prst_n) begin
      clear_pending <= '0;
      clear_parity <= 1'b0;
    end else begin
      if (clear_send && !clear_busy) begin
        clear_parity <= !clear_parity;
        clear_pending <= clear_write;
      end else begin
        clear_pending <= clear_pending | clear_write;
      end
    end
  end

  cdc_handshake #(
    .WIDTH(COUNTERS)
  ) u_clear_cdc (
    .src_clk(pclk),
    .src_rst_n(prst_n),
    .src_valid(clear_send),
    .src_data(clear_pending),
    .src_busy(clear_busy),
    .dst_clk(clk),
    .dst_rst_n(clk_rst_n),
    .dst_valid(clear_arrived),
    .dst_data(clear_word)
  );

  // EVENT COUNTERS
  assign count_event = {event_unknown_pkt, event_bounds_fail, event_tracker_full, event_rkey_fail};

  // A clear and an event in the same cycle leave the counter at one.
  always_comb begin
    for (int index = 0; index < COUNTERS; index++) begin
      count_base[index] = (clear_arrived && clear_word[index]) ? 16'd0 : count[index];
    end
  end

  always_ff @(posedge clk) begin
    if (!clk_rst_n) begin
      for (int index = 0; index < COUNTERS; index++) begin
        count[index] <= '0;
      end
    end else begin
      for (int index = 0; index < COUNTERS; index++) begin
        if (count_event[index] && count_base[index] != 16'hFFFF) begin
          count[index] <= count_base[index] + 16'd1;
        end else begin
          count[index] <= count_base[index];
        end
      end
    end
  end

  // COUNTER MIRROR
  cdc_handshake #(
    .WIDTH(COUNTERS*16)
  ) u_count_cdc (
    .src_clk(clk),
    .src_rst_n(clk_rst_n),
    .src_valid(1'b1),
    .src_data(count),
    .src_busy(snapshot_busy),
    .dst_clk(pclk),
    .dst_rst_n(prst_n),
    .dst_valid(snapshot_arrived),
    .dst_data(mirror)
  );

  always_ff @(posedge pclk) begin
    if (!prst_n) begin
      mirror_valid <= 1'b0;
    end else if (snapshot_arrived) begin
      mirror_valid <= 1'b1;
    end
  end

  // The counters are zero until the clk domain has its configuration, so a snapshot taken
  // before a clk reset is never shown after it.
  always_comb begin
    for (int index = 0; index < COUNTERS; index++) begin
      count_view[index] = (mirror_valid && loaded_seen) ? mirror[index] : 16'd0;
    end
  end

  // SENSOR SAMPLES
  assign sample_send = sample_valid || sample_pending;

  always_ff @(posedge ts_clk) begin
    if (!ts_rst_n) begin
      sample_pending <= 1'b0;
    end else begin
      sample_pending <= sample_send && sample_busy;
    end
  end

  cdc_handshake #(
    .WIDTH(11)
  ) u_sample_cdc (
    .src_clk(ts_clk),
    .src_rst_n(ts_rst_n),
    .src_valid(sample_send),
    .src_data({sample_sel, sample_code}),
    .src_busy(sample_busy),
    .dst_clk(pclk),
    .dst_rst_n(prst_n),
    .dst_valid(sample_arrived),
    .dst_data(sample_word)
  );

  // Samples are stored only while the sensor is enabled. This also drops the stale sample that
  // the crossing can repeat when apb_presetn releases this side before the sensor side.
  always_ff @(posedge pclk) begin
    if (!prst_n) begin
      sensor_new <= 1'b0;
      sensor_chan <= 1'b0;
      sensor_code <= '0;
    end else if (sample_arrived && sensor_en) begin
      sensor_new <= 1'b1;
      sensor_chan <= sample_word[10];
      sensor_code <= sample_word[9:0];
    end else if (read_access && paddr == ADDR_SENSOR_DATA) begin
      sensor_new <= 1'b0;
    end
  end

endmodule
