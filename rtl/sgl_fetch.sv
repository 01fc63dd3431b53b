// Scatter-list reader that fetches each task's list over AXI4 and splits it into elements.
module sgl_fetch
  import iser_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic rst_n_pin,               // rst_n pin, ahead of its synchronizer
  input  logic test_mode,
  input  logic test_enable,

  // TASKS
  input  logic task_valid,
  output logic task_ready,
  input  task_t task_word,

  // AXI4 READ MASTER
  output logic sgl_arvalid,
  input  logic sgl_arready,
  output logic [63:0] sgl_araddr,
  output logic [3:0] sgl_arid,
  output logic [7:0] sgl_arlen,
  output logic [2:0] sgl_arsize,
  output logic [1:0] sgl_arburst,
  output logic [3:0] sgl_arcache,
  output logic [2:0] sgl_arprot,
  input  logic sgl_rvalid,
  output logic sgl_rready,
  input  logic [255:0] sgl_rdata,
  input  logic [3:0] sgl_rid,
  input  logic [1:0] sgl_rresp,
  input  logic sgl_rlast,

  // ELEMENTS
  output logic elem_valid,
  input  logic elem_ready,
  output sgl_elem_t elem_word
);

  localparam int MAX_BURSTS = 4;        // bursts in flight on the read channel

  assign sgl_arid = 4'd0;
  assign sgl_arsize = 3'd5;
  assign sgl_arburst = 2'b01;
  assign sgl_arcache = 4'b0011;
  assign sgl_arprot = 3'b000;

  // TASK
  logic task_gclk;
  logic accept;
  logic busy;
  logic finish;
  logic just_accepted;
  task_info_t task_q;
  logic [31:0] task_len;
  logic [7:0] task_status;
  logic read_error;
  logic err;
  logic emit_none;

  assign accept = task_valid & task_ready;
  assign finish = elem_valid & elem_ready & elem_word.last;

  clock_gate u_task_gate (
    .clk(clk),
    .enable(accept),
    .test_enable(test_enable),
    .gclk(task_gclk)
  );

  always_ff @(posedge task_gclk) begin
    task_q.tag <= task_word.tag;
    task_q.slot <= task_word.slot;
    task_q.qpi <= task_word.qpi;
    task_q.handle <= task_word.handle;
    task_q.data_in <= task_word.data_in;
    task_len <= task_word.data_len;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      task_ready <= 1'b0;
      just_accepted <= 1'b0;
    end else begin
      busy <= accept | (busy & !finish);
      task_ready <= !(accept | (busy & !finish));
      just_accepted <= accept;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      task_status <= task_word.status;
    end else if (emit_none & err) begin
      task_status <= ST_SGL_READ;
    end
  end

  // READ ADDRESS
  logic [58:0] ar_line;                 // next burst address in 32-byte units
  logic [15:0] ar_beats_left;
  logic [4:0] ar_burst;                 // beats of the next burst, 1 to 16
  logic [4:0] page_room;
  logic [2:0] in_flight;
  logic [2:0] in_flight_next;
  logic issue;
  logic ar_gclk;
  logic pop_last;

  // Bursts end on 512-byte boundaries after the first, so none crosses a 4 KB page.
  assign page_room = 5'd16 - {1'b0, ar_line[3:0]};

  always_ff @(posedge clk) begin
    ar_burst <= (ar_beats_left < {11'd0, page_room}) ? ar_beats_left[4:0] : page_room;
  end

  // The burst length lags ar_line by a cycle, which the cycle after accept and the gap between ARs cover.
  assign issue = busy & !just_accepted & !err & !sgl_arvalid & (ar_beats_left != '0) &
                 (in_flight != 3'(MAX_BURSTS));

  always_ff @(posedge clk) begin
    if (accept) begin
      ar_line <= task_word.sgl_addr[63:5];
    end else if (issue) begin
      ar_line <= ar_line + 59'(ar_burst);
    end
  end

  // Element slots are the count plus a skipped low half when the list starts at byte 16.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ar_beats_left <= '0;
    end else if (accept) begin
      ar_beats_left <= task_word.data_in ?
                       16'(({1'b0, task_word.sgl_count} + 17'(task_word.sgl_addr[4]) + 17'd1) >> 1) :
                       16'd0;
    end else if (issue) begin
      ar_beats_left <= ar_beats_left - 16'(ar_burst);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_flight <= '0;
    end else begin
      in_flight <= in_flight_next;
    end
  end

  // The read interconnect is reset by the rst_n pin itself, so arvalid clears at the first edge
  // that samples the pin low, three edges ahead of the replica. Test mode blocks the pin as it
  // blocks the replica.
  logic pin_reset;

  assign pin_reset = !(rst_n_pin | test_mode);

  always_ff @(posedge clk) begin
    if (!rst_n | pin_reset) begin
      sgl_arvalid <= 1'b0;
    end else begin
      sgl_arvalid <= sgl_arvalid ? !sgl_arready : issue;
    end
  end

  clock_gate u_ar_gate (
    .clk(clk),
    .enable(issue),
    .test_enable(test_enable),
    .gclk(ar_gclk)
  );

  always_ff @(posedge ar_gclk) begin
    sgl_araddr <= {ar_line, 5'd0};
    sgl_arlen <= 8'(ar_burst - 5'd1);
  end

  // READ DATA PORT
  // Only the address and length of the two elements in a beat are kept.
  logic port_gclk;
  logic port_valid;
  logic [191:0] port_data;
  logic port_last;
  logic port_err;
  logic skid_gclk;
  logic skid_valid;
  logic skid_load;
  logic skid_valid_next;
  logic [191:0] skid_data;
  logic skid_last;
  logic skid_err;
  logic head_valid;
  logic [191:0] head_data;
  logic head_last;
  logic head_err;
  logic pop;

  clock_gate u_port_gate (
    .clk(clk),
    .enable(sgl_rready),
    .test_enable(test_enable),
    .gclk(port_gclk)
  );

  always_ff @(posedge port_gclk) begin
    port_data <= {sgl_rdata[223:128], sgl_rdata[95:0]};
    port_last <= sgl_rlast;
    port_err <= sgl_rresp[1];
  end

  assign head_valid = skid_valid | port_valid;
  assign head_data = skid_valid ? skid_data : port_data;
  assign head_last = skid_valid ? skid_last : port_last;
  assign head_err = skid_valid ? skid_err : port_err;

  assign skid_load = sgl_rready & port_valid & !pop;
  assign skid_valid_next = skid_valid ? !pop : skid_load;

  clock_gate u_skid_gate (
    .clk(clk),
    .enable(skid_load),
    .test_enable(test_enable),
    .gclk(skid_gclk)
  );

  always_ff @(posedge skid_gclk) begin
    skid_data <= port_data;
    skid_last <= port_last;
    skid_err <= port_err;
  end

  assign in_flight_next = (issue == pop_last) ? in_flight :
                          issue ? in_flight + 3'd1 : in_flight - 3'd1;

  // Ready only while a burst is owed, which also keeps it low through reset and initialization.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
      skid_valid <= 1'b0;
      sgl_rready <= 1'b0;
    end else begin
      port_valid <= sgl_rready ? sgl_rvalid : (port_valid & !(pop & !skid_valid));
      skid_valid <= skid_valid_next;
      sgl_rready <= (in_flight_next != '0) & !skid_valid_next;
    end
  end

  // ELEMENT SPLIT
  logic [15:0] elems_left;
  logic high_half;
  logic first_pending;
  logic closing;
  logic want_none;
  logic out_free;
  logic emit_elem;
  logic final_elem;
  logic [95:0] picked;

  assign out_free = !elem_valid | elem_ready;
  assign picked = high_half ? head_data[191:96] : head_data[95:0];
  assign final_elem = elems_left == 16'd1;
  assign emit_elem = busy & !closing & !err & head_valid & !head_err & out_free;
  assign emit_none = busy & !closing & out_free & (want_none | (err & (in_flight == '0)));

  // After a read error the remaining beats of every issued burst are drained and dropped.
  assign read_error = head_valid & head_err & !err;
  assign pop = head_valid & (err | head_err | (emit_elem & (high_half | final_elem)));
  assign pop_last = pop & head_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      err <= 1'b0;
      closing <= 1'b0;
      want_none <= 1'b0;
    end else if (accept) begin
      err <= 1'b0;
      closing <= 1'b0;
      want_none <= !task_word.data_in;
    end else begin
      err <= err | read_error;
      closing <= closing | emit_none | (emit_elem & final_elem);
      want_none <= want_none & !emit_none;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      elems_left <= task_word.sgl_count;
      high_half <= task_word.sgl_addr[4];
      first_pending <= 1'b1;
    end else if (emit_elem) begin
      elems_left <= elems_left - 16'd1;
      high_half <= !high_half;
      first_pending <= 1'b0;
    end
  end

  // ELEMENT OUTPUT
  logic out_gclk;
  logic [63:0] out_addr;
  logic [31:0] out_len;
  logic out_first;
  logic out_last;
  logic out_none;

  clock_gate u_out_gate (
    .clk(clk),
    .enable(emit_elem | emit_none),
    .test_enable(test_enable),
    .gclk(out_gclk)
  );

  always_ff @(posedge out_gclk) begin
    out_addr <= picked[63:0];
    out_len <= picked[95:64];
    out_first <= emit_none | first_pending;
    out_last <= emit_none | final_elem;
    out_none <= emit_none;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      elem_valid <= 1'b0;
    end else begin
      elem_valid <= emit_elem | emit_none | (elem_valid & !elem_ready);
    end
  end

  always_comb begin
    elem_word.task_info = task_q;
    elem_word.status = task_status;
    elem_word.data_len = task_len;
    elem_word.addr = out_addr;
    elem_word.len = out_len;
    elem_word.first = out_first;
    elem_word.last = out_last;
    elem_word.none = out_none;
  end

endmodule
