// Transport receive port: header decode, response fields and payload beats.
module rx_parse
  import iser_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic test_enable,
  input  logic engine_ready,
  input  cfg_t cfg,

  // TRANSPORT PORT
  input  logic rx_valid,
  output logic rx_ready,
  input  logic [255:0] rx_data,
  input  logic rx_sop,
  input  logic rx_eop,
  input  logic [4:0] rx_mty,

  // DOWNSTREAM STALLS
  input  logic stall_aw,
  input  logic stall_stage,
  input  logic stall_resp,

  // HEADER TO PLACEMENT
  output logic hdr_valid,
  output hdr_fields_t hdr_word,
  output logic [2:0] hdr_class,

  // RESPONSE FIELDS
  output logic resp_info_valid,
  output logic [TAG_W-1:0] resp_itt,
  output logic [KEY_W-1:0] resp_itt_key,
  output logic resp_cut,
  output logic resp_itt_load,
  output logic [7:0] resp_scsi_status,
  output logic [7:0] resp_response,
  output logic [31:0] resp_residual,

  // PAYLOAD BEATS
  output logic beat_valid,
  output logic [255:0] beat_data,
  output logic beat_last,

  output logic event_unknown_pkt
);

  localparam logic [2:0] CLASS_FIRST = 3'd0;
  localparam logic [2:0] CLASS_MIDDLE = 3'd1;
  localparam logic [2:0] CLASS_LAST = 3'd2;
  localparam logic [2:0] CLASS_ONLY = 3'd3;
  localparam logic [2:0] CLASS_SEND = 3'd4;
  localparam logic [2:0] CLASS_SEND_INV = 3'd5;

  // PORT REGISTERS
  logic port_valid;
  logic [255:0] port_data;
  logic port_sop;
  logic port_eop;
  logic [4:0] port_mty;
  logic port_accept;
  logic port_gclk;

  assign port_accept = rx_valid & rx_ready;

  // Load whenever ready so that the pins see only a flop, and qualify with port_valid.
  clock_gate u_port_gate (
    .clk(clk),
    .enable(rx_ready),
    .test_enable(test_enable),
    .gclk(port_gclk)
  );

  always_ff @(posedge port_gclk) begin
    port_data <= rx_data;
    port_sop <= rx_sop;
    port_eop <= rx_eop;
    port_mty <= rx_mty;
  end

  // PACKET STATE
  logic in_packet;                      // between a header and its eop
  logic padding;                        // making up beats that never arrived
  logic drop;                           // packet refused at its header
  logic [8:0] beats_left;               // payload beats still owed to pay_len
  logic [1:0] send_index;               // next response beat to parse

  logic take;
  logic pad;
  logic header;
  logic payload;
  logic payload_end;
  logic is_write;
  logic [255:0] port_filled;            // bytes that arrived in the port beat
  logic [255:0] payload_data;

  assign is_write = !hdr_class[2];
  assign take = port_valid & !padding;
  assign pad = padding & !(is_write & stall_stage);
  assign header = take & !in_packet & port_sop;
  assign payload = (take & in_packet) | pad;
  assign payload_end = take & in_packet & port_eop;

  // EMPTY LANES
  // The mty top lanes of an eop beat are cleared, so that bytes missing from a short packet are
  // placed and parsed as zero. The mask comes from the port registers alone and stays off the
  // packet control.
  always_comb begin
    for (int lane = 0; lane < 32; lane++) begin
      port_filled[8*lane +: 8] = {8{!port_eop | (port_mty <= 5'(31 - lane))}};
    end
  end

  assign payload_data = pad ? '0 : port_data & port_filled;

  // HEADER DECODE
  hdr_beat_t port_hdr;
  logic [2:0] port_class;
  logic known_opcode;
  logic port_is_send;
  logic in_window;
  logic length_ok;
  logic accept;
  logic [8:0] port_beats;

  assign port_hdr = port_data;

  always_comb begin
    known_opcode = 1'b1;
    port_class = CLASS_FIRST;
    case (port_hdr.opcode)
      OP_WRITE_FIRST: port_class = CLASS_FIRST;
      OP_WRITE_MIDDLE: port_class = CLASS_MIDDLE;
      OP_WRITE_LAST: port_class = CLASS_LAST;
      OP_WRITE_ONLY: port_class = CLASS_ONLY;
      OP_SEND_ONLY: port_class = CLASS_SEND;
      OP_SEND_ONLY_INV: port_class = CLASS_SEND_INV;
      default: known_opcode = 1'b0;
    endcase
  end

  assign port_is_send = port_class[2];
  assign in_window = port_hdr.dest_qp[QP_W-1:QPI_W] == cfg.qp_base;

  assign length_ok = !port_is_send | (port_hdr.pay_len >= PLEN_W'(76));
  assign accept = known_opcode & in_window & length_ok;
  assign port_beats = 9'(port_hdr.pay_len[12:5]) + 9'(|port_hdr.pay_len[4:0]);

  // LENGTH CHECK
  logic [4:0] expect_mty;
  logic last_owed;
  logic more_owed;
  logic short_or_long;

  assign expect_mty = 5'(-hdr_word.pay_len[4:0]);
  assign last_owed = beats_left == 9'd1;
  assign more_owed = is_write ? (beats_left > 9'd1) : (send_index < 2'd2);
  assign short_or_long = !(last_owed & (port_mty == expect_mty));

  // PADDING AND PACKET CONTROL
  logic padding_next;

  always_comb begin
    padding_next = padding;
    if (header) begin
      padding_next = accept & port_eop & (port_is_send | (port_beats != '0));
    end else if (payload_end) begin
      padding_next = !drop & more_owed;
    end else if (pad) begin
      padding_next = more_owed;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
      in_packet <= 1'b0;
      padding <= 1'b0;
      drop <= 1'b0;
      beats_left <= '0;
      send_index <= '0;
      rx_ready <= 1'b0;
    end else begin
      port_valid <= port_accept | (port_valid & padding);
      padding <= padding_next;
      rx_ready <= engine_ready & !stall_aw & !stall_stage & !stall_resp & !padding_next;

      if (header) begin
        in_packet <= !port_eop;
        drop <= !accept;
        beats_left <= port_beats;
        send_index <= '0;
      end else if (payload) begin
        beats_left <= beats_left - 9'(beats_left != '0);
        send_index <= send_index + 2'(send_index != 2'd3);
        if (payload_end) begin
          in_packet <= 1'b0;
        end
      end
    end
  end

  // HEADER OUTPUT
  logic header_gclk;

  clock_gate u_header_gate (
    .clk(clk),
    .enable(header),
    .test_enable(test_enable),
    .gclk(header_gclk)
  );

  always_ff @(posedge header_gclk) begin
    hdr_word.ieth_stag <= port_hdr.ieth_stag;
    hdr_word.reth_dma_len <= port_hdr.reth_dma_len;
    hdr_word.reth_rkey <= port_hdr.reth_rkey;
    hdr_word.reth_va <= port_hdr.reth_va;
    hdr_word.pay_len <= port_hdr.pay_len;
    hdr_word.psn <= port_hdr.psn;
    hdr_word.dest_qp <= port_hdr.dest_qp;
    hdr_class <= port_class;
  end

  // PAYLOAD BEATS
  logic emit;
  logic beat_gclk;

  assign emit = payload & is_write & !drop & (beats_left != '0);

  clock_gate u_beat_gate (
    .clk(clk),
    .enable(emit),
    .test_enable(test_enable),
    .gclk(beat_gclk)
  );

  always_ff @(posedge beat_gclk) begin
    beat_data <= payload_data;
    beat_last <= last_owed;
  end

  // RESPONSE FIELDS
  logic parse;

  assign parse = payload & !is_write & !drop;

  always_ff @(posedge clk) begin
    if (parse & (send_index == 2'd0)) begin
      resp_response <= payload_data[247:240];
      resp_scsi_status <= payload_data[255:248];
    end
    if (parse & (send_index == 2'd1)) begin
      resp_itt <= {payload_data[114:112], payload_data[127:120]};
      resp_itt_key <= {payload_data[106:104], payload_data[119:115]};
      resp_cut <= pad;
    end
    if (parse & (send_index == 2'd2)) begin
      resp_residual <= {payload_data[71:64], payload_data[79:72], payload_data[87:80], payload_data[95:88]};
    end
  end

  // PULSES
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hdr_valid <= 1'b0;
      beat_valid <= 1'b0;
      resp_info_valid <= 1'b0;
      resp_itt_load <= 1'b0;
      event_unknown_pkt <= 1'b0;
    end else begin
      hdr_valid <= header & accept;
      beat_valid <= emit;
      resp_info_valid <= parse & (send_index == 2'd2);
      resp_itt_load <= parse & (send_index == 2'd1);
      event_unknown_pkt <= (header & (!accept | (port_eop & (port_hdr.pay_len != '0))))
                         | (payload_end & !drop & short_or_long);
    end
  end

endmodule
