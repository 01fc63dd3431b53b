Pheasant-ISER interface
=======================

Pheasant-ISER is the iSER initiator engine of one port of the dual-port
200 GbE RDMA adapter. It takes SCSI command descriptors from the host queue
engine, fetches each scatter list over an AXI4 read master and registers it as
a memory region with a fresh STag, then sends the iSCSI command with its iSER
header to the RoCE transport. Inbound RDMA Write packets (SCSI data-in) are
placed in host memory through an AXI4 write master. When the SCSI response
arrives the engine invalidates the region and returns a 128-bit completion.
Data-in and no-data commands are served. A data-out command completes with an
error status.

This note states what is seen at the ports and registers. A testbench is
written from it alone. The internal structure is in the plan.

Conventions
-----------

- Byte k of a 256-bit beat is bits [8k+7:8k]. The same holds for the 128-bit
  completion and the 32-bit APB data.
- Fields of iSCSI and iSER headers are big-endian within their bytes (the
  most significant byte of a field has the lowest byte number).
- The descriptor control beat, the transport header beat, the scatter-list
  element and the completion word are bit fields. A field of n bits is an
  unsigned binary number in the stated bit range.
- A transfer takes place on a rising clock edge at which valid and ready are
  both high. Cycle numbers count rising edges of ``clk``.
- Reserved fields are driven as zero and ignored on input.

Clocks and resets
-----------------

The three clocks are asynchronous to each other.

.. list-table::
   :header-rows: 1

   * - Clock
     - Period, functional
     - Period, scan shift
     - Domain
   * - ``clk``
     - 0.833 ns (1.2 GHz)
     - 10 ns
     - every port except APB, all engine logic and memories
   * - ``apb_pclk``
     - 10 ns
     - 10 ns
     - APB registers
   * - ``ts_clk``
     - 50 ns
     - 10 ns
     - sensor control and capture, sensor conversion clock

Both reset inputs are synchronous and active low. Each passes a two-stage
synchronizer in its own domain. The ``clk`` domain then adds one registered
replica per unit, so its internal reset follows ``rst_n`` by three ``clk``
cycles at both edges. The ``apb_pclk`` and ``ts_clk`` domains follow
``apb_presetn`` by two cycles of their own clock. ``test_mode`` holds every
internal reset inactive.

``rst_n`` is also the interface reset of every ``clk``-domain port. The host
queue engine, the transport and both AXI4 interconnect ports are reset with
it, so no descriptor, packet or burst is left open across it.

Reset of the ``clk`` domain alone
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- Every task, tag, queued command, tracker entry, page list, staged beat and
  queued completion is discarded. Outstanding commands never complete.
- The event counters return to zero.
- After the reset ends, every region-state (RS) word and every task-context
  (TC) word is written invalid, eight banks in parallel, which takes 256
  cycles. A packet that names a region registered before the reset is dropped
  until that region index is registered again. Keys restart from zero, so an
  STag from before the reset can match a later registration of its index. The
  transport is reset with ``rst_n`` and drops the packets of its old
  connections, which covers this.
- The ``clk`` side then asks the APB domain for its configuration through the
  crossing and loads the values that the registers hold. The APB domain and
  the sensor keep running, and APB accesses go on meanwhile.
- ``STATUS`` bit 0 reads 0 from the reset until the configuration has arrived.

Reset of the APB and sensor domains alone
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- ``apb_presetn`` resets the APB registers to their reset values, stops the
  sensor and clears ``SENSOR_DATA``. The counter mirror reads zero until its
  next refresh, which shows the ``clk``-domain values again.
- The ``clk`` domain keeps its configuration and its traffic. It loads a new
  configuration only when an APB write starts a transfer, never because of an
  APB reset. After an APB reset the registers can therefore read values that
  differ from those in use, and software rewrites them to bring both sides
  together. Every write carries the current values of all three registers, so
  software writes ``QP_BASE`` first, then ``TASK_ATTR``, then ``CTRL``. With
  ``CTRL`` written first, the engine would run with ``QP_BASE`` 0 until
  ``QP_BASE`` followed, and drop every packet of its real window, responses
  included. In this order ``cmd_ready`` is low from the arrival of the
  ``QP_BASE`` write until the ``CTRL`` write arrives, and a Send built in
  between, before the ``TASK_ATTR`` write arrives, fills a zero ATTR with 0.
- The reset can make the configuration crossing repeat its last transfer,
  which reloads the values in use. ``STATUS`` bit 1 is then set for up to two
  ``apb_pclk`` cycles after the domain leaves reset, so the first access after
  a two-cycle reset can read it set.
- Apart from the configuration request that follows a ``clk`` reset and the
  repeated transfer above, a reset of one domain alone never causes a
  transfer, a counter clear or a sensor sample in another domain.

Ports during and after reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

No port accepts a transfer while the logic behind it is in reset. The AXI4
valids ``sgl_arvalid``, ``pld_awvalid`` and ``pld_wvalid`` are low from the
first edge that samples ``rst_n`` low, as the AXI4 reset rule asks of a
master (AMBA AXI and ACE Protocol Specification, section A3.1.2). Every other
``clk``-domain ready and valid output (``cmd_ready``, ``cpl_valid``,
``sgl_rready``, ``pld_bready``, ``rx_ready``, ``tx_valid``) is low from the
fourth rising edge after that edge. All of them stay low after the reset ends
until the RS and TC initialization and the configuration load have all
finished. Only then may any of them rise.

``rst_n`` is held low for at least four ``clk`` cycles, so every ready is
already low when it rises. An access offered in the first cycle after
``rst_n`` rises is therefore held until the readies rise again, and is not
lost. After a shorter pulse the engine can take a beat that its internal
reset, three cycles behind the pin, then discards, and the later beats of
that descriptor are read as a descriptor of their own.

``apb_presetn`` is held low for at least two ``apb_pclk`` cycles.
``apb_pready`` is low while the ``apb_pclk`` domain is in reset, and an
access that starts in the first cycle after ``apb_presetn`` rises completes
with wait states once the domain leaves reset. After a one-cycle pulse such a
write would complete at once and the delayed internal reset would then clear
its register. Out of reset, every access completes in its first access cycle.

Ports
-----

Every input is registered at the port, and every output comes from a
register. The clock column gives the clock that samples an input or launches
an output. Input and output budgets are the external delays allowed in the
functional mode.

Clocks, resets and test
~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Dir
     - Clock
     - Meaning
   * - ``clk``
     - 1
     - in
     -
     - main clock
   * - ``rst_n``
     - 1
     - in
     - ``clk``
     - reset of the ``clk`` domain and of its interfaces
   * - ``apb_pclk``
     - 1
     - in
     -
     - APB clock
   * - ``apb_presetn``
     - 1
     - in
     - ``apb_pclk``
     - reset of the APB and sensor domains
   * - ``ts_clk``
     - 1
     - in
     -
     - sensor clock, 20 MHz
   * - ``test_mode``
     - 1
     - in
     - static
     - 1 in scan test, holds internal resets inactive and stops the sensor clock
   * - ``scan_en``
     - 1
     - in
     - static
     - scan shift enable, also enables every clock gate
   * - ``scan_in``
     - 16
     - in
     - per chain
     - scan chain inputs, chains 0 to 13 on ``clk``, 14 on ``apb_pclk``, 15 on ``ts_clk``
   * - ``scan_out``
     - 16
     - out
     - per chain
     - scan chain outputs, zero in the RTL before the chains are stitched

In functional operation ``test_mode`` and ``scan_en`` are 0.

Command descriptors and completions
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Dir
     - Clock
     - Meaning
   * - ``cmd_valid``
     - 1
     - in
     - ``clk``
     - descriptor beat valid
   * - ``cmd_ready``
     - 1
     - out
     - ``clk``
     - descriptor beat accepted, may fall between any two beats
   * - ``cmd_data``
     - 256
     - in
     - ``clk``
     - descriptor beat
   * - ``cmd_last``
     - 1
     - in
     - ``clk``
     - last beat of a descriptor, on beat 3
   * - ``cpl_valid``
     - 1
     - out
     - ``clk``
     - completion valid
   * - ``cpl_ready``
     - 1
     - in
     - ``clk``
     - completion accepted
   * - ``cpl_data``
     - 128
     - out
     - ``clk``
     - completion word

Transport
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Dir
     - Clock
     - Meaning
   * - ``rx_valid``
     - 1
     - in
     - ``clk``
     - inbound beat valid
   * - ``rx_ready``
     - 1
     - out
     - ``clk``
     - inbound beat accepted, may fall on any beat
   * - ``rx_data``
     - 256
     - in
     - ``clk``
     - header beat or payload beat
   * - ``rx_sop``
     - 1
     - in
     - ``clk``
     - header beat, first beat of a packet
   * - ``rx_eop``
     - 1
     - in
     - ``clk``
     - last beat of a packet
   * - ``rx_mty``
     - 5
     - in
     - ``clk``
     - empty bytes at the top of the last beat, read with ``rx_eop`` on a payload beat
   * - ``tx_valid``
     - 1
     - out
     - ``clk``
     - outbound beat valid
   * - ``tx_ready``
     - 1
     - in
     - ``clk``
     - outbound beat accepted
   * - ``tx_data``
     - 256
     - out
     - ``clk``
     - header beat or payload beat
   * - ``tx_sop``
     - 1
     - out
     - ``clk``
     - header beat
   * - ``tx_eop``
     - 1
     - out
     - ``clk``
     - last beat of a packet
   * - ``tx_mty``
     - 5
     - out
     - ``clk``
     - empty bytes at the top of the last beat

The transport delivers each packet once, in PSN order per QP, after its own
sequence and duplicate checks. On a QP it delivers every RDMA Write of a task
ahead of that task's response.

Scatter-list read master
~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Dir
     - Clock
     - Meaning
   * - ``sgl_arvalid``, ``sgl_arready``
     - 1, 1
     - out, in
     - ``clk``
     - read address handshake
   * - ``sgl_araddr``
     - 64
     - out
     - ``clk``
     - byte address, 32-byte aligned
   * - ``sgl_arid``
     - 4
     - out
     - ``clk``
     - always 0
   * - ``sgl_arlen``
     - 8
     - out
     - ``clk``
     - beats minus one, at most 127
   * - ``sgl_arsize``
     - 3
     - out
     - ``clk``
     - always 5 (32 bytes)
   * - ``sgl_arburst``
     - 2
     - out
     - ``clk``
     - always 1 (INCR)
   * - ``sgl_arcache``
     - 4
     - out
     - ``clk``
     - always 4'b0011
   * - ``sgl_arprot``
     - 3
     - out
     - ``clk``
     - always 3'b000
   * - ``sgl_rvalid``, ``sgl_rready``
     - 1, 1
     - in, out
     - ``clk``
     - read data handshake
   * - ``sgl_rdata``
     - 256
     - in
     - ``clk``
     - two scatter-list elements
   * - ``sgl_rid``
     - 4
     - in
     - ``clk``
     - not used, every read has ID 0
   * - ``sgl_rresp``
     - 2
     - in
     - ``clk``
     - SLVERR or DECERR fails the command with ``ST_SGL_READ``
   * - ``sgl_rlast``
     - 1
     - in
     - ``clk``
     - last beat of a burst

Payload write master
~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Dir
     - Clock
     - Meaning
   * - ``pld_awvalid``, ``pld_awready``
     - 1, 1
     - out, in
     - ``clk``
     - write address handshake
   * - ``pld_awaddr``
     - 64
     - out
     - ``clk``
     - physical byte address of the burst's first byte, any alignment
   * - ``pld_awid``
     - 4
     - out
     - ``clk``
     - always 0
   * - ``pld_awlen``
     - 8
     - out
     - ``clk``
     - beats minus one, at most 128 beats in a burst
   * - ``pld_awsize``
     - 3
     - out
     - ``clk``
     - always 5 (32 bytes)
   * - ``pld_awburst``
     - 2
     - out
     - ``clk``
     - always 1 (INCR)
   * - ``pld_awcache``
     - 4
     - out
     - ``clk``
     - always 4'b0011
   * - ``pld_awprot``
     - 3
     - out
     - ``clk``
     - always 3'b000
   * - ``pld_wvalid``, ``pld_wready``
     - 1, 1
     - out, in
     - ``clk``
     - write data handshake
   * - ``pld_wdata``
     - 256
     - out
     - ``clk``
     - payload at its address lanes
   * - ``pld_wstrb``
     - 32
     - out
     - ``clk``
     - byte strobes, set exactly for the burst's bytes
   * - ``pld_wlast``
     - 1
     - out
     - ``clk``
     - last beat of a burst
   * - ``pld_bvalid``, ``pld_bready``
     - 1, 1
     - in, out
     - ``clk``
     - write response handshake
   * - ``pld_bid``
     - 4
     - in
     - ``clk``
     - not used, every write has ID 0
   * - ``pld_bresp``
     - 2
     - in
     - ``clk``
     - SLVERR or DECERR fails the task with ``ST_PLD_WRITE``

APB
~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Dir
     - Clock
     - Meaning
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - 1 each
     - in
     - ``apb_pclk``
     - APB3 access control
   * - ``apb_paddr``
     - 12
     - in
     - ``apb_pclk``
     - byte address
   * - ``apb_pwdata``
     - 32
     - in
     - ``apb_pclk``
     - write data
   * - ``apb_prdata``
     - 32
     - out
     - ``apb_pclk``
     - read data, zero for writes and errors
   * - ``apb_pready``
     - 1
     - out
     - ``apb_pclk``
     - high in every access cycle out of reset
   * - ``apb_pslverr``
     - 1
     - out
     - ``apb_pclk``
     - unmapped address, unaligned address or write to a read-only register

Port budgets
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Ports
     - Input and output delay
   * - ``rx_``, ``tx_``
     - 300 ps
   * - ``cmd_``, ``cpl_``
     - 375 ps
   * - ``sgl_``, ``pld_``
     - 415 ps
   * - ``apb_``
     - 4 ns
   * - every port in scan shift
     - 3 ns

Ports are driven by ``BUFx2_ASAP7_75t_R`` and loaded with 5 fF.

Command path
------------

Command descriptor
~~~~~~~~~~~~~~~~~~

A descriptor is four beats (128 bytes) with ``cmd_last`` on beat 3. Beat 0 is
the control beat.

.. list-table::
   :header-rows: 1

   * - Beat 0 bits
     - Field
   * - [7:0]
     - opcode: 0x01 SCSI command, 0x02 flush QP
   * - [8]
     - data-in
   * - [9]
     - data-out
   * - [15:10]
     - reserved
   * - [31:16]
     - scatter-list element count
   * - [63:32]
     - command handle, returned in the completion
   * - [87:64]
     - QP number
   * - [95:88]
     - reserved
   * - [127:96]
     - expected data transfer length in bytes
   * - [191:128]
     - scatter-list address, 16-byte aligned
   * - [255:192]
     - reserved

Bytes 32 to 127 of the descriptor carry the iSCSI headers as the host built
them. Descriptor byte 32m + j is byte j of beat m.

.. list-table::
   :header-rows: 1

   * - Descriptor bytes
     - Beats
     - Contents
   * - 32 to 79
     - beat 1, beat 2 bytes 0 to 15
     - the 48-byte iSCSI SCSI Command BHS, BHS byte n at descriptor byte 32 + n
   * - 80 to 127
     - beat 2 bytes 16 to 31, beat 3
     - the Additional Header Segment (AHS) for an extended CDB, up to 48 bytes

The length of the AHS in 4-byte words is the BHS's TotalAHSLength (BHS byte
4), from 0 to 12. A descriptor with a larger value completes with
``ST_BAD_OPCODE``, without a scatter-list fetch or a region. Descriptor bytes
beyond the AHS are reserved.

The engine passes the BHS on unchanged except for three fields:

- Initiator Task Tag (BHS bytes 16 to 19) becomes the engine's own, built
  from the task tag and the region key (see Outgoing Send).
- Expected Data Transfer Length (BHS bytes 20 to 23) becomes the descriptor's
  expected length.
- ATTR (BHS byte 1 bits [2:0]) becomes ``TASK_ATTR`` bits [2:0] when the host
  left it zero.

The AHS is passed on unchanged.

A descriptor whose ``cmd_last`` does not fall on its fourth beat is consumed
up to ``cmd_last`` and completes with ``ST_BAD_OPCODE``. This holds for the
flush opcode too. Such a descriptor flushes nothing. A SCSI descriptor of
another length takes a tag and a slot as one of four beats does, while a flush
descriptor of another length, shorter or longer, takes neither and completes
without a tag, as a refused descriptor does (see Admission).

A SCSI command with neither direction bit set is a no-data command and
registers no region. A flush descriptor uses only the opcode and the QP of
beat 0. It takes no tag and no slot, and a flush of a QP outside the window is
ignored.

Admission
~~~~~~~~~

Every descriptor but a flush takes one of 64 queued-command slots when its
first beat is taken, unless it is refused as below, and then waits in order
for an 11-bit task tag and, for a data-in command, an admission place. The
region index of a task is its tag.

``cmd_ready`` is low in reset and until the engine is ready after it, while
``CTRL.enable`` is 0, while the port register and its skid buffer both hold a
beat that is not yet taken, and ahead of a new descriptor while a flush is
held (see Flush). It never falls for lack of a slot, so the first beat of
every descriptor reaches the engine and a flush is seen before a slot is
needed. Behind a flush descriptor, the next descriptor's last beat is taken
4,188 cycles after the flush's last beat when the flushed QP has no live task,
4,638 with 50 live tasks and 5,988 with 200 (half of them with a region).

A descriptor other than a flush whose first beat finds no free slot waits in
the port register with its second beat in the skid buffer, unless the
refusal fence below ends its wait sooner. When a slot is free at the start of a cycle,
the descriptor takes it and goes on as above. The wait is counted in cycles
in which its first beat is at the head, no earlier descriptor is still being
taken or waiting to complete, and no slot is free. The first such cycle is the
one after the first beat's handshake, at the earliest. A slot or a tag freed
in a cycle starts the count again from the next cycle. When the count reaches
4,096, the descriptor is refused with ``ST_BUSY``. Until the next slot or tag
is freed, each later descriptor that finds no slot, and that the fence does
not refuse, is refused with ``ST_BUSY`` at once, in the cycle its first beat
reaches the head.

A refused descriptor's beats are consumed up to ``cmd_last`` without being
stored, and it completes once its last beat is taken, with tag 0, no Send and
no region. The engine holds one such completion while the completion queue
has no room. While it is held, a further descriptor that completes without a
tag waits for it, and the descriptors behind that one wait too, while other
descriptors (a flush among them) are taken as usual.

A refusal with ``ST_BUSY`` sets the refusal fence, which records the refused
descriptor's QP (beat 0 bits [87:64]) and handle (beat 0 bits [63:32]). The
port has one fence for all QPs. ``rst_n`` clears it, and ``CTRL.enable``
leaves it as it is. While it is set, each later descriptor is judged at its
first beat:

- A descriptor other than a flush that does not carry both the fenced QP and
  the fenced handle is refused, whether or not a slot is free, and completes
  with ``ST_FENCED`` as a refused descriptor does. It is refused at once when
  a slot is free, and otherwise no later than the second cycle counted in its
  wait.
- A descriptor with the fenced QP and handle is judged as if no fence were
  set. When it takes a slot, the fence ends. When it is refused again with
  ``ST_BUSY``, the fence stays with the same QP and handle.
- A flush descriptor with the fenced QP and handle ends the fence at its first
  beat, whatever its length. Any other flush is taken as usual and leaves the
  fence set. No flush is refused.

The host keeps the order of each QP's commands by offering every refused
descriptor again, with the same beats, QP and handle, once it has accepted
that descriptor's completion, in the order in which the refusal completions
come on ``cpl_``, which is the order of the refused descriptors on ``cmd_``.
Every descriptor other than a flush that reaches ``cmd_`` after a ``ST_BUSY``
refusal and ahead of its second offer completes with ``ST_FENCED``. After accepting a
``ST_BUSY`` completion, the host posts no descriptor that it has not offered
before until it has offered again each descriptor that it had posted ahead of
that second offer. Instead of the second offer it can offer a flush of the
refused descriptor's QP that carries its handle, and then offer again those
of the other QPs. A second offer can itself be refused, and the same then
starts again from it. The host gives the refused descriptor's handle to no
other descriptor of that QP, a flush included, until the second offer has
completed with a status other than ``ST_BUSY`` or the flush has been offered.

Tags are given in order as commands leave the queue of taken descriptors,
round-robin among free tags. After a ``clk`` reset the first tag given is 0.
The next tag is found ahead of the command that takes it, and the search goes
on while no tag is free, so the choice among tags freed since the last one was
given is free.

A data-in command needs an admission place when its descriptor is a SCSI
descriptor of four beats in the window, with the data-in bit and without the
data-out bit, with an expected length and an element count above zero and a
TotalAHSLength of at most 12. Its QP holds the place from the command's
admission, which follows its tag, until the completion of the QP's last such
command is accepted, also when a list fails. While ``TRACKER_DEPTH`` other QPs hold places, a command of a QP
without one waits at the head of the queue, and the commands behind it wait
too.

A slot is freed when the command's Send has left on ``tx_`` or its immediate
completion has been queued. A tag is freed when its completion is accepted on
``cpl_``.

Flush
~~~~~

A flush descriptor needs no slot, so it is taken as soon as every descriptor
ahead of it has been taken or refused, whatever the commands in the slots wait
for. It then cancels the commands of its QP that hold a slot (taken, and
neither sent nor completed):

- A cancelled command that has not yet been given the pages of its region
  completes with ``ST_FLUSHED`` and flags 0, with no Send and no region. It
  needs no admission place. A list fetch already under way ends first, and its
  data is discarded. A command without a list is cancelled until its RS word
  is written.
- A cancelled command that already has its pages is sent, and completes with
  ``ST_FLUSHED`` when the flush completes the QP's live tasks.

The flush waits only for the Sends of the second kind, so ``tx_`` must go on
taking Sends of a QP whose target no longer answers, whatever the state of
``rx_ready``. It then lets every
packet accepted ahead of it retire, clears the QP's tracker entry,
invalidates the regions of the QP's live tasks and completes each with
``ST_FLUSHED``. It does not wait for commands of other QPs. A cancelled
command still waiting in the queue completes when it leaves the queue in its
turn, with a tag, which can be after the flush has completed, and the order
of its completion and those of the flush is free. Descriptors behind the
flush are taken once it has completed its tasks, and commands of its QP among
them run normally. The port register and its skid buffer can hold the first
two beats of the next descriptor meanwhile.

A cancelled command waits for nothing that the flush holds, so a flush always
completes once it is taken. A flush needs no slot and is never refused. A
descriptor ahead of it that finds no slot is refused once 4,096 cycles pass
without a slot or a tag being freed, and each later one that finds none is
refused at once until a slot or a tag is freed (see Admission). A flush is
therefore taken however many commands wait in the slots for what its QP holds,
provided that the host goes on accepting completions.

Scatter list
~~~~~~~~~~~~

Element i of the list is at ``sgl_address + 16*i``. Two elements fill a
256-bit beat.

.. list-table::
   :header-rows: 1

   * - Element bits
     - Field
   * - [63:0]
     - address
   * - [95:64]
     - length in bytes
   * - [127:96]
     - reserved

The engine reads the list with INCR bursts that never cross a 4 KB boundary.
Each burst starts on a 32-byte boundary, so the unused half of a first or last
beat is ignored. A data-in command with an expected length of zero or an
element count of zero fetches nothing and registers no region. A data-in
command with an expected length above zero has an element count above zero,
because without elements its Send would ask for that length with no read
STag.

The list is accepted only if it keeps the page rule and fits:

- every element but the first starts on a 4 KB boundary,
- every element but the last ends on a 4 KB boundary,
- no element has a length of zero,
- the element lengths add up to the expected data transfer length,
- the region needs at most 2,048 pages, counting the first element's offset in
  its page.

Elements are checked in list order, and the first one that fails sets the
status, ``ST_SGL_ALIGN`` before ``ST_SGL_SIZE`` where an element has causes of
both. A read error gives ``ST_SGL_READ`` only when no element ahead of its
beat has failed.

The region then has these properties. The first byte offset (fbo) is the
first element's address bits [11:0]. The page list holds the 4 KB page
addresses that the elements cover, in order, so entry p holds region bytes
4096p - fbo to 4096p - fbo + 4095.
The region's advertised virtual address (read VA) is fbo, and its length is
the expected data transfer length. A VA in the region maps to the physical
address ``PL[pl_base + (VA >> 12)] + VA[11:0]``.

Each tag has an 8-bit generation, which every task of the tag advances by
one, whether it registers a region, has no data or ends in an immediate
completion. A ``clk`` reset sets every generation to zero, and invalidation
leaves it as it is. A region's key is the generation of its task. The STag
(and R_Key) is ``{13'b0, region index[10:0], key[7:0]}``. With round-robin
tags a generation repeats for one tag only after 256 tasks of that tag, which
takes 524,288 commands.

The region's RS word is written before the first beat of its Send is offered
on ``tx_``, and the task's TC word is written before that beat too.

Outgoing Send
~~~~~~~~~~~~~

Every SCSI command that takes a slot and has no error goes out as one Send
Only, in descriptor order (see Ordering). The header beat has opcode 0x04,
``dest_qp`` the command's QP, ``psn`` 0 (the transport numbers packets),
``pay_len`` 76 + 4 x TotalAHSLength and every other field zero. The payload
is the 28-byte iSER header, the 48-byte BHS and then the AHS. The empty bytes
of the last beat are zero.

.. list-table::
   :header-rows: 1

   * - TotalAHSLength
     - ``pay_len``
     - Payload beats
     - ``tx_mty`` on the last beat
   * - 0 to 5
     - 76 to 96
     - 3
     - 20 - 4 x TotalAHSLength
   * - 6 to 12
     - 100 to 124
     - 4
     - 52 - 4 x TotalAHSLength

.. list-table::
   :header-rows: 1

   * - iSER header bytes
     - Field
   * - 0
     - flags: 0x10 (control type), plus 0x04 (read STag valid) when a region is registered
   * - 1 to 3
     - reserved
   * - 4 to 7
     - write STag, 0
   * - 8 to 15
     - write VA, 0
   * - 16 to 19
     - read STag, 0 without a region
   * - 20 to 27
     - read VA (fbo), 0 without a region

Payload beat 0 holds iSER bytes 0 to 27 and BHS bytes 0 to 3. Beat 1 holds BHS
bytes 4 to 35. Beat 2 holds BHS bytes 36 to 47 in bytes 0 to 11 and AHS bytes 0
to 19 in bytes 12 to 31. Beat 3 holds AHS bytes 20 to 47 in bytes 0 to 27.

The Initiator Task Tag (ITT, BHS bytes 16 to 19, payload bytes 44 to 47)
names the task and its generation.

.. list-table::
   :header-rows: 1

   * - ITT bits
     - Field
   * - [10:0]
     - task tag
   * - [18:11]
     - generation of the task, which is the region key and the low byte of the read STag when the task has a region
   * - [31:19]
     - 0

The target must return the whole ITT unchanged in its SCSI response, as iSCSI
requires, because the engine checks the generation against the task's (see
Responses and completion). Without a region, the read STag and read VA are 0
although the ITT carries the generation.

Transport header beat
---------------------

The first beat of every packet on ``rx_`` and ``tx_`` is a header beat with
``sop`` set. Payload starts at byte 0 of the next beat. The last beat of a
packet has ``eop`` set and ``mty`` gives its empty top bytes. A packet with no
payload has ``eop`` on its header beat, and ``mty`` is ignored there.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - [7:0]
     - ``opcode``
     - BTH opcode
   * - [31:8]
     - ``dest_qp``
     - destination QP
   * - [55:32]
     - ``psn``
     - packet sequence number
   * - [68:56]
     - ``pay_len``
     - payload bytes of this packet, 0 to 4,096
   * - [71:69]
     - reserved
     -
   * - [135:72]
     - ``reth_va``
     - RETH virtual address, First and Only
   * - [167:136]
     - ``reth_rkey``
     - RETH R_Key, First and Only
   * - [199:168]
     - ``reth_dma_len``
     - RETH DMA length, First and Only
   * - [231:200]
     - ``ieth_stag``
     - STag to invalidate, Send Only with Invalidate
   * - [255:232]
     - reserved
     -

Inbound packets
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Opcode
     - Packet
     - Treatment
   * - 0x06
     - RDMA Write First
     - opens a message, carries the RETH
   * - 0x07
     - RDMA Write Middle
     - placed by PSN offset
   * - 0x08
     - RDMA Write Last
     - placed by PSN offset, closes the message
   * - 0x0A
     - RDMA Write Only
     - placed at the RETH address
   * - 0x04
     - Send Only
     - SCSI response
   * - 0x17
     - Send Only with Invalidate
     - SCSI response that names the STag to invalidate
   * - any other
     -
     - dropped, counted in ``UNKNOWN_PKT``

The engine serves the 512 QPs ``QP_BASE*512`` to ``QP_BASE*512 + 511``. Its
QP index is ``dest_qp[8:0]``. A packet whose ``dest_qp[23:9]`` differs from
``QP_BASE`` is dropped and counted in ``UNKNOWN_PKT``.

``pay_len`` is checked against the bytes that arrive (payload beats and the
last beat's ``mty``). On a mismatch the event is counted in ``UNKNOWN_PKT``
and the packet is handled as ``pay_len`` long: extra bytes are discarded and
missing bytes are written as zero, so every AXI4 burst keeps the length its AW
announced.

A SCSI response carries the 28-byte iSER header and then the SCSI Response
BHS, with ``pay_len`` of at least 76. The engine reads the response field (BHS
byte 2), the status (byte 3), the Initiator Task Tag (bytes 16 to 19, of which
bits [10:0] are the tag, bits [18:11] the generation and bits [31:19] are
ignored) and the residual count (bytes 44 to 47). Bytes after 76 (sense data)
are ignored. A response with ``pay_len`` below 76 is dropped and counted in
``UNKNOWN_PKT``.

Placement
---------

Messages and the tracker
~~~~~~~~~~~~~~~~~~~~~~~~

A QP carries one RDMA Write message at a time. A First opens a tracker entry
for its QP that holds the message's VA, DMA length, first PSN, MTU and
region. A placed First on a QP that already has an entry replaces it. A
dropped First frees its QP's entry, and a Middle or Last whose header is
accepted within three cycles after the First's can still find the old entry.
A Last frees its QP's entry, whether it is placed or dropped. The tracker has
``TRACKER_DEPTH`` entries (26 in this design). A First that finds it full is
dropped and counted in ``TRACKER_FULL``.

The MTU of a message is the First's ``pay_len``, one of 256, 512, 1,024, 2,048
or 4,096. Middle and Last packets are placed at::

    VA = first VA + ((psn - first psn) mod 2^24) * MTU

Checks
~~~~~~

Each packet is placed only if every check below passes. Otherwise it is
dropped whole (no AW and no W beat), counted once, and charged to its task as
given under error outcomes.

.. list-table::
   :header-rows: 1

   * - Check
     - Applies to
     - Counter on failure
   * - R_Key bits [31:19] are zero, the region is valid and its key equals R_Key bits [7:0]
     - First, Only
     - ``RKEY_FAIL``
   * - the region's owner is the packet's QP index
     - First, Only
     - ``RKEY_FAIL``
   * - a tracker entry exists for the QP
     - Middle, Last
     - ``RKEY_FAIL``
   * - the region is not in the pending-invalidate list
     - every Write
     - ``RKEY_FAIL``
   * - a free tracker entry exists (or the QP's own entry is replaced)
     - First
     - ``TRACKER_FULL``
   * - ``pay_len`` is 256, 512, 1,024, 2,048 or 4,096 and at most ``reth_dma_len``
     - First
     - ``BOUNDS_FAIL``
   * - ``pay_len`` equals the message's MTU
     - Middle
     - ``BOUNDS_FAIL``
   * - ``pay_len`` is at most the MTU
     - Last
     - ``BOUNDS_FAIL``
   * - ``pay_len`` is at most 4,096 and at most ``reth_dma_len``
     - Only
     - ``BOUNDS_FAIL``
   * - VA is at least fbo and VA + ``reth_dma_len`` is at most fbo + region length
     - First, Only
     - ``BOUNDS_FAIL``
   * - ``(psn - first psn) * MTU + pay_len`` is at most the message's DMA length
     - Middle, Last
     - ``BOUNDS_FAIL``

Where several checks fail, the first one in the table is counted.

Bursts
~~~~~~

- A placed packet with a payload becomes one AW, or two when its bytes cross
  a 4 KB page boundary. No burst crosses a 4 KB boundary. A packet with
  ``pay_len`` of zero produces no AW.
- ``pld_awaddr`` is the physical address of the burst's first byte.
  ``pld_awlen`` + 1 is the number of 32-byte beats that its bytes touch.
- Payload bytes sit in their address lanes. ``pld_wstrb`` is set for exactly
  the burst's bytes, so the first and last beats of an unaligned burst have
  partial strobes. ``pld_wlast`` is set on the burst's last beat only.
- Every write uses AWID 0, so B responses return in AW order.

Responses and completion
------------------------

A SCSI response travels through the placement pipeline as a marker, in packet
order. Its task is found by the tag in its Initiator Task Tag (bits [10:0]).
Every task writes its tag's RS word with its QP index and generation, valid
only when the task has a region, and the owner check compares the response's
QP index and generation (ITT bits [18:11]) with that word.

A task takes a response only when all of these hold:

- the tag names a task that has neither taken a response nor been flushed,
- the last beat of that task's Send was taken on ``tx_`` in a cycle before
  the response's tag cycle,
- the response's ``dest_qp`` is the task's QP,
- the response's ITT bits [18:11] equal the task's generation.

The tag cycle of a response is the cycle in which its second payload beat is
accepted on ``rx_``. That beat is the third beat of the packet and carries
payload bytes 32 to 63, with the Initiator Task Tag at payload bytes 44 to 47.
The engine knows which task a response names only once this beat is in, so
the Send is judged against it and not against the header beat.

Any other response is dropped. A dropped response touches nothing of the task.
It makes no pending-invalidate entry and no RS write, clears no tracker entry, changes no
status and causes no completion, so the task's own packets and its own response are
handled as if it had never arrived.

A response that ends before its tag beat (``eop`` on the header beat or the
first payload beat) names no task. It is dropped and counted once in
``UNKNOWN_PKT`` and never in ``RKEY_FAIL``. It touches no task, region,
pending-invalidate entry, tracker entry or status. The engine still makes up
the missing beats as zero beats for its length handling, but the tag that they
would give is not used.

A response is refused by the owner check when it comes from another QP than
its tag's latest task or when its ITT bits [18:11] differ from that task's
generation, whether or not the task has a region and whether or not it has
completed. It is counted once in ``RKEY_FAIL``, as a First from another QP or
with a stale key is. Every other dropped response is not counted. While the
tag's next task is being registered, a response that the owner check would
refuse may be counted or not. A tag that has had no task since a ``clk`` reset
has generation 0 and QP index 0. A response whose generation the target did
not echo is refused, so its task completes only on a later response or a
flush.

A response can reach the engine before its task's Send has left, for example
a late copy of the response to an earlier task with the same tag. The rule
above drops it, because a task that took it would complete without its data
and before its command reached the target.

A late response that arrives after the next task's Send has left still
carries the earlier task's generation, so the owner check refuses it, with or
without a region. The generation wraps after 256 tasks of one tag, so a
response that many tasks late passes the check.

For a task that takes a response and has a region:

- A Send with Invalidate whose ``ieth_stag`` equals the region's STag
  invalidates the region (remote invalidate, flag bit 0).
- A Send with Invalidate that names any other STag completes with
  ``ST_INV_STAG``. The engine invalidates the region itself (flag bit 1).
- A Send without Invalidate makes the engine invalidate the region itself
  (local invalidate, flag bit 1).

Invalidating a region clears its RS valid bit and any tracker entry that
names it, and frees its page list. A task without a region takes no
invalidate and both flags are 0. A Send with Invalidate that such a task
takes completes it with ``ST_INV_STAG``.

Completion word
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - [31:0]
     - ``handle``
     - the descriptor's command handle
   * - [47:32]
     - reserved
     -
   * - [55:48]
     - ``scsi_status``
     - SCSI status from the response, 0 without a response
   * - [63:56]
     - ``response``
     - iSCSI response from the response, 0 without a response
   * - [71:64]
     - ``engine_status``
     - engine status code
   * - [79:72]
     - ``flags``
     - bit 0 remote invalidate, bit 1 local invalidate (also for a flushed task with a region), others 0
   * - [90:80]
     - ``tag``
     - task tag, 0 for a descriptor completed without a tag
   * - [95:91]
     - reserved
     -
   * - [127:96]
     - ``residual``
     - residual count from the response, 0 without a response

Each task completes exactly once. A flush descriptor of four beats has no
completion of its own. A refused descriptor (``ST_BUSY`` or ``ST_FENCED``)
completes once for each offer, and a flush descriptor not of four beats once,
both with tag 0, and their completion frees no tag and no admission place when
it is accepted.

Ordering
--------

Data and completions
~~~~~~~~~~~~~~~~~~~~

- A task's completion leaves only after the RS write of its region's
  invalidate has landed and after every packet accepted on ``rx_`` ahead of
  the response has retired. A packet retires when the B responses of all its
  bursts have arrived, or when it is dropped.
- AWs leave in packet order, which is also the W order. The W beats of a
  burst are contiguous and follow the bursts' AW order. A W beat may be
  offered before its AW, as AXI4 allows.
- Sends leave ``tx_`` in descriptor order, counting only the descriptors that
  take a slot. A refused descriptor has no Send, and a descriptor offered
  again is ordered at its last offer. While the refusal fence is set, no
  descriptor but the refused one takes a slot, so when the host offers
  descriptors again as Admission requires, no descriptor of a QP takes a slot
  while an earlier refused one of that QP is still to be taken again, and the
  Sends of each QP leave in the order of its descriptors.
- Completions of different tasks come in any order. A task's completion never
  comes before its Send has left on ``tx_``, except for an immediate
  completion, which has no Send.

Requests that meet
~~~~~~~~~~~~~~~~~~

Requests meet on a tag, a region, a page-list entry, a tracker entry, a QP of
the admission table, a queue, the pending-invalidate list, a TC word or the
completion queue. Where the order of two requests is not fixed, the table
gives every outcome allowed. Packet order means the order in which header
beats are accepted on ``rx_``.

Tags and task contexts
^^^^^^^^^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - A tag released and allocated in the same cycle
     - The released tag is not given out in that cycle. The round-robin order decides when it is reused.
   * - A response and its task's Send
     - A response whose tag cycle is no later than the cycle in which the last beat of the Send is taken is dropped and touches nothing. It is not counted unless the owner check refuses it for its QP or its generation. The task waits for a later response. This holds while the Send waits on ``tx_`` and before the region is registered.
   * - A late response for a tag's earlier task and the next task of the tag, which has a region
     - The response carries the earlier generation. When its tag cycle comes after the first beat of the next task's Send was offered on ``tx_``, the owner check refuses it and counts it once in ``RKEY_FAIL``. Earlier, while the next task is being registered, it is dropped and may be counted or not. Either way the next task keeps its key, its region and its Writes, and completes on its own response.
   * - A late response for a tag's earlier task and the next task of the tag, which has no region
     - As with a region. After the next task's Send has left, the owner check refuses the response for its generation and counts it once in ``RKEY_FAIL``. Earlier it is dropped as a response ahead of its task's Send is, and may be counted or not. The next task completes on its own response.
   * - A response that ends before its tag beat and a live task of tag 0
     - The response names no task. It is counted once in ``UNKNOWN_PKT`` and not in ``RKEY_FAIL``, and the task of tag 0 completes only on its own response, whatever QP the short response comes from.
   * - A response from another QP, or with another generation, and a live task named by its tag
     - The response is refused, touches nothing and is counted once in ``RKEY_FAIL``, with or without a region. The task's own Writes, including those that follow the response at once, are checked and placed normally, and its own response completes it.
   * - Errors of a task's Writes and its response
     - A Write accepted ahead of the response that the task takes is charged to the task if it is answered with an error, or if it is dropped by a check that charges it (see Error outcomes). A Write accepted after that response is dropped and not charged.
   * - A write error and a flush that scans the task contexts
     - A flushed task completes with ``ST_FLUSHED`` whatever error it met before. A flush of another QP changes nothing of the task, and the error still fails it.
   * - A flush and a response of one task
     - Packet order of the response and the flush marker decides. A response ahead of the marker completes its task normally. A response behind it finds the task flushed and is dropped without a count.
   * - A flush and earlier commands of its QP
     - Commands that hold a slot are cancelled as the Flush section states. Commands of the QP taken after the flush descriptor are not affected by it.

Regions and RS words
^^^^^^^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - A response and a First (or any Write) for the same region
     - Packet order on ``rx_`` decides. A Write accepted before the response is checked and placed normally and retires before the completion. A Write accepted after it is dropped by the pending-invalidate list or the invalid RS word, counted in ``RKEY_FAIL`` and not charged to the task.
   * - Two responses to one region back to back
     - The first takes the task. The RS arbiter holds the second's read until the first's RS write lands. The second finds the task already answered and is dropped without a completion.
   * - A flush and packets of its QP
     - Packets accepted before the flush descriptor's marker enters the pipeline retire normally. The flush then clears the QP's tracker entry, invalidates the regions of the QP's live tasks and completes each with ``ST_FLUSHED``. Later Middle and Last packets of the QP find no entry, and later Firsts find their region invalid, so both are dropped and counted in ``RKEY_FAIL``. A response that retires ahead of the flush marker completes its task normally.
   * - A placement read and a registration write of RS for the same index
     - Only a stale packet can name a region being registered, because a tag is reused only after its completion. Placement reads have priority. The packet sees either the old invalid word or the new key and is dropped either way.
   * - An invalidate and a registration of the same region
     - They never meet, because the tag is free only after the invalidate's RS write and the completion.
   * - A dropped response and the region of the task it names
     - The RS word is not written and the region stays valid.

Page lists and the page pool
^^^^^^^^^^^^^^^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - A registration that finds no free run of the pages it needs
     - It waits until released regions leave such a run, and then registers. Later descriptors wait behind it, since Sends leave in descriptor order. A list of up to 2,048 pages always registers once enough regions are released.
   * - A release and a registration's search in the same cycle
     - The order is free. The search either uses the released entries or passes over them and searches again after the release.
   * - A failed list's release and another release
     - Both lists' entries are freed. Neither release waits for a response.
   * - A placement read and a registration write of the same page-list entry
     - They never meet. Entries are freed only after their region's invalidate has landed, which follows every packet that passed its checks for that region, and a new list is not read before its RS word is valid.

Tracker entries
^^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - A First on a QP that holds a tracker entry
     - A placed First replaces the old entry with the new message, and a dropped one frees it. Later Middle and Last packets of the old message are placed as part of the new message, fail its bounds check, or find no entry.
   * - An invalidate and an open message of its region
     - The entry is cleared. Later Middle and Last packets of the message find no entry and are dropped and counted in ``RKEY_FAIL``.
   * - An invalidate's entry clear and a First that opens a message on the same region
     - They never meet. A First accepted after the response is dropped by the pending-invalidate list or the invalid RS word before it could allocate an entry.
   * - A First of a further QP while every entry is open
     - It does not occur for a First that passes the other checks. Every entry belongs to a QP with a live region, and admission holds those QPs to ``TRACKER_DEPTH``, so ``TRACKER_FULL`` stays zero.

Admission and queues
^^^^^^^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - A data-in descriptor for a further QP while ``TRACKER_DEPTH`` QPs have data-in commands outstanding
     - It waits, and the descriptors behind it wait too, until a completion of one of those QPs' last command is accepted on ``cpl_``.
   * - A data-in descriptor and the acceptance of the completion of its QP's last outstanding data-in command, in the same cycle
     - The QP keeps its place in the admission table and counts the new command, and the QP limit does not hold the descriptor back.
   * - A descriptor and a queued-command slot released in the same cycle
     - The order is free. The descriptor takes the released slot or waits a cycle for it. After a refusal with no slot or tag freed since, it takes the released slot or is refused with ``ST_BUSY``.
   * - A descriptor with the fenced QP and handle and a queued-command slot released in the same cycle
     - As for any descriptor. When it takes the released slot the fence ends, and when it is refused again with ``ST_BUSY`` the fence stays.
   * - A full AW queue, staging buffer, completion queue, pending-invalidate list or RS arbiter
     - ``rx_ready`` falls early enough that no accepted beat is lost and the pending-invalidate list never holds more than its 8 regions.
   * - A completion of a response or flush and an immediate completion in the same cycle
     - Both are queued. Their order on ``cpl_`` is free, since completions of different tasks come in any order.

Pending-invalidate list
^^^^^^^^^^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - A Write and the entry of a response that its task takes
     - A Write accepted after the response is dropped, whether the entry or the invalid RS word stops it. How long the entry stays after the RS write is therefore not seen at the ports.
   * - A Write and a response that is dropped
     - A dropped response makes no entry, so the Write is checked as if the response had not arrived.
   * - A Write of a tag's next task and a second copy of the earlier task's own response
     - A copy that reads the RS word while the region is still valid passes the owner check, but it finds the entry of the first copy and makes none of its own. It is dropped when it retires, since its task is answered. The first copy's entry leaves once the region's invalidate is written, before the task completes and so before the tag can start its next task. The next task's Writes are checked and placed normally, however long the copy waits in retirement.

Configuration and counters
^^^^^^^^^^^^^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - An APB write to ``CTRL``, ``QP_BASE`` or ``TASK_ATTR`` while a configuration transfer is in flight
     - The register takes the value at once. A new transfer with the current values of all three starts when the one in flight ends, so the ``clk`` domain ends with the last values written. Values in between may never reach it.
   * - A configuration arriving while commands and packets are in flight
     - Descriptors and packets accepted after the arrival use the new values. ATTR is filled from ``TASK_ATTR`` as it stands in the ``clk`` domain when the Send is built, so a Send built after the arrival carries the new value even for a descriptor accepted before it. Changing ``QP_BASE`` with tasks outstanding strands them, so software changes it only while the engine is idle.
   * - A counter increment and the clear of that counter in the same ``clk`` cycle
     - The clear is applied first and the event is counted after it, so the counter reads 1.
   * - A counter increment at its maximum
     - It stays at 0xFFFF.
   * - A sensor sample and a ``SENSOR_DATA`` read in the same ``apb_pclk`` cycle
     - The read returns the earlier contents. The new sample is stored after the read and sets bit 31, so it is not lost.

Error outcomes
--------------

.. list-table::
   :header-rows: 1

   * - Code
     - Name
     - Cause
     - Outcome
   * - 0x00
     - ``ST_OK``
     - no error
     - normal completion
   * - 0x01
     - ``ST_DATA_OUT``
     - SCSI descriptor with the data-out bit set
     - immediate completion, no Send, no region, without a scatter-list fetch
   * - 0x02
     - ``ST_SGL_ALIGN``
     - the list breaks the page rule or has a zero-length element
     - immediate completion, no Send, no region
   * - 0x03
     - ``ST_SGL_SIZE``
     - over 2,048 pages, or the element lengths do not add up to the expected length
     - immediate completion, no Send, no region
   * - 0x04
     - ``ST_SGL_READ``
     - SLVERR or DECERR on a scatter-list read beat
     - immediate completion after the burst's last beat, no Send, no region
   * - 0x05
     - ``ST_PLD_WRITE``
     - SLVERR or DECERR on a payload write of the task
     - completion after the response, write not retried
   * - 0x06
     - ``ST_PLACE``
     - a Write of the task was dropped by a check
     - completion after the response
   * - 0x07
     - ``ST_INV_STAG``
     - Send with Invalidate names another STag, or the task has no region
     - local invalidate, completion
   * - 0x08
     - ``ST_FLUSHED``
     - the task's QP was flushed
     - region invalidated, completion after every earlier write has retired
   * - 0x09
     - ``ST_BAD_OPCODE``
     - unknown descriptor opcode, a QP outside the window, a descriptor not of four beats, or a TotalAHSLength above 12
     - immediate completion, no Send, no region
   * - 0x0A
     - ``ST_BUSY``
     - a descriptor other than a flush found no free slot while 4,096 cycles passed without a slot or tag freed, or found none after such a refusal before a slot or tag was freed (see Admission)
     - descriptor consumed, immediate completion without a tag, no Send, no region
   * - 0x0B
     - ``ST_FENCED``
     - a descriptor other than a flush without both the fenced QP and the fenced handle, while the refusal fence is set (see Admission)
     - descriptor consumed, immediate completion without a tag, no Send, no region

An immediate completion carries the tag (0 for ``ST_BUSY`` and ``ST_FENCED``,
and for a flush descriptor not of four beats), the handle and the status, with
``response``, ``scsi_status``, ``residual`` and ``flags`` zero. Where one task
meets several errors, the completion carries the first of ``ST_PLD_WRITE``,
``ST_PLACE`` and ``ST_INV_STAG`` in that order of priority. A descriptor with
the data-out bit set that also has a cause of ``ST_BAD_OPCODE`` completes with
``ST_BAD_OPCODE``.

A dropped Write is charged to its region's task (``ST_PLACE``) only when it
passes the R_Key, owner, tracker-entry and pending-invalidate checks and fails
a later check, which counts it in ``TRACKER_FULL`` or ``BOUNDS_FAIL``. A Write
that one of those four checks drops is counted in ``RKEY_FAIL`` and not
charged. This covers a Write for another QP's region, a stale key, a wrong key
to a live region of the packet's own QP, and every Write accepted behind the
response that the task takes, so one QP cannot fail another QP's task. A
response that the task does not take never changes its status and stops none
of its Writes.

Registers
---------

APB3 slave with a 12-bit byte address and 32-bit data. Addresses not in the
table, and addresses with bits [1:0] not zero, answer with ``apb_pslverr``
and read as zero. A write to a read-only register other than a counter also
answers with ``apb_pslverr`` and changes nothing. Reads never wait on the
``clk`` domain. Unlisted bits read as zero and ignore writes.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Bits
     - Reset
     - Meaning
   * - 0x000
     - ``ID``
     - RO
     - [31:0]
     - 0x50495345
     - block identifier
   * - 0x004
     - ``CTRL``
     - RW
     - [0]
     - 0
     - enable, 0 holds ``cmd_ready`` low, placement and responses go on
   * - 0x008
     - ``QP_BASE``
     - RW
     - [14:0]
     - 0
     - the engine's QPs are ``QP_BASE*512`` to ``QP_BASE*512 + 511``
   * - 0x00C
     - ``TASK_ATTR``
     - RW
     - [7:0]
     - 0
     - bits [2:0] fill a zero ATTR in the outgoing BHS, bits [7:3] are stored only
   * - 0x010
     - ``STATUS``
     - RO
     - [1:0]
     - bit 0 follows the ``clk`` domain, bit 1 0
     - bit 0 configuration loaded in the ``clk`` domain, bit 1 configuration transfer pending or in flight
   * - 0x020
     - ``RKEY_FAIL``
     - RO, write clears
     - [15:0]
     - 0
     - Writes dropped by an access check, and responses refused by the owner check for their QP or their generation
   * - 0x024
     - ``TRACKER_FULL``
     - RO, write clears
     - [15:0]
     - 0
     - Firsts dropped on a full tracker
   * - 0x028
     - ``BOUNDS_FAIL``
     - RO, write clears
     - [15:0]
     - 0
     - Writes dropped by a length or bounds check
   * - 0x02C
     - ``UNKNOWN_PKT``
     - RO, write clears
     - [15:0]
     - 0
     - unknown opcodes, QPs outside the window, short responses and ``pay_len`` mismatches, at most one count for a packet
   * - 0x040
     - ``SENSOR_CTRL``
     - RW
     - [1:0]
     - 0
     - bit 0 enable, bit 1 channel (0 temperature, 1 voltage)
   * - 0x044
     - ``SENSOR_DATA``
     - RO
     - [31], [10:0]
     - 0
     - [9:0] code, [10] channel of the code, [31] new sample since the last read, cleared by the read

A write to ``CTRL``, ``QP_BASE`` or ``TASK_ATTR`` starts a configuration
transfer to the ``clk`` domain.

The counters are 16-bit saturating counters kept in the ``clk`` domain and
mirrored to the APB domain. A read returns a mirrored value that is at most 16
``apb_pclk`` cycles old. A write of any value to a counter clears it in the
``clk`` domain, and a read 16 ``apb_pclk`` cycles after the write returns the
cleared value plus any events since.

Sensor
------

The thermal sensor is a hard macro on its own 0.7 V supply (VDDA). It
converts on the gated ``ts_clk`` and produces a 10-bit code for the channel
selected.

.. list-table::
   :header-rows: 1

   * - Pin
     - Width
     - Dir
     - Meaning
   * - ``clk``
     - 1
     - in
     - conversion clock, ``ts_clk`` through the sensor clock gate
   * - ``en``
     - 1
     - in
     - enable, from ``SENSOR_CTRL`` bit 0
   * - ``sel``
     - 1
     - in
     - channel, from ``SENSOR_CTRL`` bit 1
   * - ``code``
     - 10
     - out
     - conversion result
   * - ``valid``
     - 1
     - out
     - result strobe

- ``en`` and ``sel`` are launched by ``ts_clk`` registers and need 2 ns of
  setup to the sensor clock.
- ``code`` and ``valid`` are launched 1.5 ns after a rising edge of the sensor
  clock and held 0.8 ns past the next one. They are captured on the next
  rising edge of ``ts_clk``.
- The sensor clock runs while the enable, or the enable delayed by two
  ``ts_clk`` cycles, is set, so the sensor sees the edges that sample a
  disable. It never runs while ``test_mode`` is 1.
- ``SENSOR_DATA`` takes the latest captured code and its channel at most once
  every three ``ts_clk`` cycles, which is how long a sample takes to cross,
  and sets bit 31. A strobe that comes while a sample is crossing replaces the
  one waiting, so with a conversion every two cycles one strobe in three is
  never stored. After a channel change, samples of the old channel can still
  arrive for a few conversions, and bit 10 tells them apart.

Performance
-----------

- A command without a region writes its tag's RS word as a registration does,
  which adds at least four cycles ahead of its Send or immediate completion.
- RS serves one access a cycle, and placement reads come first, then
  invalidates, then registrations. Every First, Only and response reads RS
  once in placement, and the page-list writes of a registration also wait
  while a Write reads their banks. A header-only First or Only taken in every
  cycle therefore holds back registrations and invalidates for as long as
  such a stream lasts. At any lower rate both keep going, since every cycle
  without such a read leaves them an access. 200 GbE carries at most about
  one header-only packet every four cycles.
- Latency: with ``pld_awready`` high and no other traffic, ``pld_awvalid``
  for the first AW of a Write is high at most 12 cycles after the cycle in
  which its header beat is accepted. The design reaches it in 10, including
  the second AW of a page-crossing packet in the cycle after the first.
- Throughput: ``rx_`` accepts one 256-bit beat per cycle (307.2 Gb/s at
  1.2 GHz) with up to ``TRACKER_DEPTH`` messages interleaved, while
  ``pld_awready``, ``pld_wready``, ``cpl_ready`` and ``tx_ready`` are high.
  The workload run must measure at least 307.0 Gb/s over its steady window.
- ``rx_ready`` falls on a downstream stall (AW queue, staging buffer,
  completion queue, pending-invalidate list or RS arbiter), and while the
  engine makes up the missing beats of a packet that ended early. A low
  ``pld_awready``, ``pld_wready`` or ``cpl_ready`` of any length stalls
  ``rx_`` and never loses a beat.
- A flush holds ``rx_ready`` low from three cycles after its last beat until
  its QP's regions are invalid: 2,132 cycles when the QP has no live task,
  2,307 with 50 live tasks and 2,832 with 200 (half of them with a region).
  It does so for a QP with nothing outstanding too, since it reads every task
  context.

Sizes
-----

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
   * - task tags, regions
     - 2,048
   * - queued-command slots
     - 64
   * - tracker entries (``TRACKER_DEPTH``)
     - 26
   * - QPs served
     - 512
   * - page-list entries
     - 2,048 (8 MB of 4 KB pages)
   * - largest region
     - 2,048 pages less fbo
   * - pending-invalidate list
     - 8 regions
   * - AW queue
     - 16 bursts
   * - staging buffer
     - 1,024 beats (32 KB)
   * - RS and TC initialization after a ``clk`` reset
     - 256 cycles
   * - generation period for one tag
     - 256 tasks
