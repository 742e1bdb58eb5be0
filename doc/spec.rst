.. ============================================================================
.. spec.rst  Design specification of the irx block
.. ============================================================================

==================================
Lisnaskea-IRX design specification
==================================

1. Design overview
==================

Lisnaskea-IRX executes serial RapidIO inbound logical-layer requests for the
payload DSP. Requests arrive from the transport layer on a 64-bit AXI4-Stream
port in the link clock domain. The block decodes each header, matches its
34-bit address against 16 inbound windows, orders the request against pending
writes and atomics, and executes it on a 16 KB shared buffer held in four
64-bit banks. The DSP fabric reaches the same banks through a 64-bit
valid/ready port. Responses leave on a second AXI4-Stream port. The ports,
packets, registers and reset behaviour seen from outside are specified in the
Lisnaskea-IRX interface specification and are not repeated here.

The block is one flat hardened level named ``irx``, built on
``sky130_fd_sc_hd`` with ten sky130 SRAM macros. No partition is planned,
because every bank must sit beside its own macros and a flat run of this size
is short. The sizing parameter is the tracker depth ``TRACKER_DEPTH``, allowed
from 16 to 48. It was planned at 32 and set once after the first placement,
to the allowed value whose placed instance count, fill, decap and tap cells
aside, comes nearest the planned 36,000. The counts behind the choice are
given below.

+---------------------------------------------------------+--------+---------+------------+-------------------+
| Run                                                     | Depth  | Cells   | Registers  | Placed instances  |
+=========================================================+========+=========+============+===================+
| r01, trial synthesis, slow corner, register names kept  |     32 |  48,814 |     14,957 |                   |
+---------------------------------------------------------+--------+---------+------------+-------------------+
| r01, trial synthesis, slow corner, register names kept  |     16 |  45,513 |     13,645 |                   |
+---------------------------------------------------------+--------+---------+------------+-------------------+
| r01, first placement, without taps                      |     32 |         |            |            60,901 |
+---------------------------------------------------------+--------+---------+------------+-------------------+
| plan, an estimate made before synthesis                 |     32 |         |            |      about 36,000 |
+---------------------------------------------------------+--------+---------+------------+-------------------+

The tracker depth is set to 16, the allowed setting nearest the plan. The
count stays far above the plan, and no function was cut or padded to close the
gap.

Figures taken from a run name that run, r01 to r09 as in the table of
implementation runs, where r09 is the release run of release 1.0. A figure
whose run was not recorded says so. Figures that a later run will give
are stated as planned. Figures that rest on the typical-only SRAM Liberty or
on planning figures for wire and gate delay are stated as estimates. The main
figures are listed below.

+----------------------+----------------------------------------------------+
| Figure               | Value                                              |
+======================+====================================================+
| Core clock           | 80 MHz                                             |
+----------------------+----------------------------------------------------+
| Link clock           | 62.5 MHz                                           |
+----------------------+----------------------------------------------------+
| APB clock            | 25 MHz                                             |
+----------------------+----------------------------------------------------+
| Shared buffer        | 16 KB, four banks of 512 x 64 bits                 |
+----------------------+----------------------------------------------------+
| Payload buffer       | 2 KB, 256 x 64 bits                                |
+----------------------+----------------------------------------------------+
| Tracker              | 16 entries, 16 to 48 allowed                       |
+----------------------+----------------------------------------------------+
| Stream throughput    | one 64-bit beat per link cycle in each direction   |
+----------------------+----------------------------------------------------+
| 256-byte SWRITE      | accepted in 32 link cycles                         |
+----------------------+----------------------------------------------------+
| NREAD latency        | at most 11 core cycles without contention          |
+----------------------+----------------------------------------------------+
| Atomics              | one per bank every 3 core cycles                   |
+----------------------+----------------------------------------------------+
| SRAM macros          | 10                                                 |
+----------------------+----------------------------------------------------+
| Placed instances     | 60,901 without taps (r01, first placement, tracker |
|                      | depth 32), about 36,000 planned                    |
+----------------------+----------------------------------------------------+
| Core                 | 5,630.86 x 1,253.92 um, fixed at the RTL freeze    |
+----------------------+----------------------------------------------------+

1.1 RTL freeze
--------------

The RTL was frozen at commit 63802b1. After the freeze an RTL change needs a
reason from a report, a review or a failing test. One change followed, at
commit c5ef4b1: the bench run ``held_bank`` found a gap inside an NREAD
response that the interface forbids, and the dispatch now lets a read and a
write doubleword that want one bank take turns (section 8). The outline at the
freeze, from the release run r05, is given below. It counts 582,898 um2 of
standard cells with scan flops and 2,657,733 um2 of macros at 46% utilization
and 4.5:1.

+------------------------+-------------------------+
| Quantity               | Value                   |
+========================+=========================+
| core                   | 5,630.9 x 1,253.9 um    |
+------------------------+-------------------------+
| die                    | 5,651.1 x 1,275.7 um    |
+------------------------+-------------------------+
| utilization, floorplan | 45.9%                   |
+------------------------+-------------------------+

2. Clocks, resets and modes
===========================

2.1 Clocks
----------

The three clocks are mutually asynchronous. Each is named in the constraints
after its port. They are listed below.

+--------------+-----------+-------------+--------------+--------------+----------------+--------------------------------+
| Clock        | Frequency | Period (ns) | Setup        | Hold         | Reset          | Logic                          |
|              |           |             | uncertainty  | uncertainty  |                |                                |
|              |           |             | (ns)         | (ns)         |                |                                |
+==============+===========+=============+==============+==============+================+================================+
| ``core_clk`` | 80 MHz    |        12.5 |          0.4 |         0.05 | ``core_rst_n`` | everything not listed below,   |
|              |           |             |              |              |                | all ten macros included        |
+--------------+-----------+-------------+--------------+--------------+----------------+--------------------------------+
| ``link_clk`` | 62.5 MHz  |        16.0 |          0.5 |         0.05 | ``link_rst_n`` | stream ports and the link side |
|              |           |             |              |              |                | of both stream FIFOs           |
+--------------+-----------+-------------+--------------+--------------+----------------+--------------------------------+
| ``pclk``     | 25 MHz    |        40.0 |          1.0 |         0.05 | ``presetn``    | APB slave and its side of the  |
|              |           |             |              |              |                | register handshake             |
+--------------+-----------+-------------+--------------+--------------+----------------+--------------------------------+

2.2 Resets
----------

Each reset is asserted asynchronously and released through a two-stage
synchronizer (``irx_reset_sync``) in its own domain. The core reset is also
synchronized into the link and APB domains, because the link side of the
ingress FIFO and the APB side of the register handshake must follow it. The
effect of each reset inside the block is given below. What the ports show
during and after each reset is specified in the interface specification,
section 6.

+----------------+--------------------------------------------------------------------------------+
| Reset          | Effect inside the block                                                        |
+================+================================================================================+
| ``core_rst_n`` | Clears the decoder, windows, registers, tracker, held-request queue, dispatch, |
|                | write engine, bank queues, fabric port, response builder, return buffer and    |
|                | credit count. The payload buffer is emptied by clearing its pointers. The      |
|                | macros keep their contents, and a write in flight may be partly done.          |
|                |                                                                                |
|                | Both stream FIFOs are emptied from both sides. In the link domain the          |
|                | synchronized core reset holds the request stream not ready, and the egress     |
|                | keeps a beat that it has presented in its output register, outside the 16      |
|                | entries, and then closes a cut packet.                                         |
|                |                                                                                |
|                | In the APB domain the synchronized core reset clears the request, address and  |
|                | data registers of the handshake, and the APB slave completes every access at   |
|                | once with an error. The read data and error of the acknowledge have no reset,  |
|                | so an access that completes before the synchronized reset arrives returns the  |
|                | value from before the reset.                                                   |
+----------------+--------------------------------------------------------------------------------+
| ``link_rst_n`` | Clears the link side of both stream FIFOs and empties both FIFOs.              |
|                |                                                                                |
|                | The ingress raises ``beat_abort`` in the core for at least one cycle. The core |
|                | discards a request whose packet has not fully arrived, moves the payload tail  |
|                | back to the end of the last complete packet and takes no tracker entry. A      |
|                | packet that has fully arrived stays in the decoder stage and goes on to its    |
|                | window verdict, with its payload and operands, also when that stage is         |
|                | stalled.                                                                       |
|                |                                                                                |
|                | The egress raises ``link_in_reset`` in the core, drops every beat written      |
|                | while it is set and returns a credit for every beat flushed or dropped. The    |
|                | core completes the requests already decoded and discards the rest of any       |
|                | response that the reset cut.                                                   |
+----------------+--------------------------------------------------------------------------------+
| ``presetn``    | Clears the APB slave. The handshake registers and the windows are left alone,  |
|                | so a window write that has been requested completes in the core exactly once.  |
+----------------+--------------------------------------------------------------------------------+

After a core reset the credit count is 0 and the egress FIFO is empty, since a
presented beat is held outside the 16 entries. The core may therefore write a
new response at once, and the link side sends it after the held beat and the
closing beat.

2.3 Clock-domain crossings
--------------------------

Every crossing passes through ``irx_sync`` or ``irx_reset_sync``, whose flops
are named ``stage_0`` onwards so that the crossings can be listed by name.
Multi-bit values cross only as Gray-coded pointers or as data held stable under
a synchronized request. The crossings are listed below.

+------------------------------------+---------+------------+------------------------------------------+
| Crossing                           | From    | To         | Method                                   |
+====================================+=========+============+==========================================+
| ingress write pointer              | link    | core       | Gray code, two stages                    |
+------------------------------------+---------+------------+------------------------------------------+
| ingress read pointer               | core    | link       | Gray code, two stages                    |
+------------------------------------+---------+------------+------------------------------------------+
| egress write pointer               | core    | link       | Gray code, two stages                    |
+------------------------------------+---------+------------+------------------------------------------+
| egress read pointer, the credit    | link    | core       | Gray code, two stages                    |
| return                             |         |            |                                          |
+------------------------------------+---------+------------+------------------------------------------+
| FIFO storage                       | either  | either     | read only behind a pointer that has      |
|                                    |         |            | crossed                                  |
+------------------------------------+---------+------------+------------------------------------------+
| link reset state (``beat_abort``,  | link    | core       | level, two stages                        |
| ``link_in_reset``)                 |         |            |                                          |
+------------------------------------+---------+------------+------------------------------------------+
| ingress packet open                | link    | core       | level, two stages                        |
| (``STATUS[16]``)                   |         |            |                                          |
+------------------------------------+---------+------------+------------------------------------------+
| core reset                         | core    | link, APB  | ``irx_reset_sync`` in each domain        |
+------------------------------------+---------+------------+------------------------------------------+
| register request with address and  | APB     | core       | four-phase request through two stages,   |
| data                               |         |            | address and data held stable             |
+------------------------------------+---------+------------+------------------------------------------+
| register acknowledge with read     | core    | APB        | acknowledge through two stages, data     |
| data and error                     |         |            | held stable and not reset                |
+------------------------------------+---------+------------+------------------------------------------+

A value that one domain reads under a qualifier from another domain is never
cleared by a reset before that qualifier. The FIFO storage and the
acknowledge's read data and error have no reset for this reason. The request's
address and data are cleared only by the core reset, which also resets the
core side that reads them.

Every path between two clocks keeps a bound of 12.5 ns, the core period, from
its launching flop to the first synchronizer stage. The bound is measured
without clock latency and has no hold check. It keeps the bits of a Gray
pointer, and of a bus held under a request, within one core cycle of each
other. No clock group or false path cuts a crossing.

2.4 Modes
---------

Two modes are timed. In ``func`` the block runs normally with ``scan_en`` and
``test_mode`` at 0. In ``shift`` both are 1 and all three clock ports run at
20 MHz (50 ns). Scan capture is timed as ``func``. With ``test_mode`` at 1 the
reset synchronizers pass their reset pins straight through, so the three resets
are held inactive from outside during shift.

3. Units and pipeline
=====================

3.1 Units
---------

The RTL is Verilog, one module per file. Each SRAM, clock gate and
synchronizer sits behind a wrapper (``irx_sram_512x32``, ``irx_sram_256x32``,
``irx_clock_gate``, ``irx_sync``, ``irx_reset_sync``). The units are listed
below.

+--------------------+------------+----------------------------------------------------------------+
| Module             | Clock      | Function                                                       |
+====================+============+================================================================+
| ``irx_ingress``    | link, core | request stream slave, 16-entry crossing FIFO of 73-bit beats,  |
|                    |            | packet framing after resets                                    |
+--------------------+------------+----------------------------------------------------------------+
| ``irx_decode``     | core       | header decoder for NREAD, NWRITE_R, SWRITE and the seven       |
|                    |            | atomics, length and type checks                                |
+--------------------+------------+----------------------------------------------------------------+
| ``irx_window``     | core       | 16 windows, 34-bit match and translation, window registers     |
+--------------------+------------+----------------------------------------------------------------+
| ``irx_apb``        | APB, core  | APB slave and the four-phase register handshake into the core  |
+--------------------+------------+----------------------------------------------------------------+
| ``irx_order``      | core       | tracker of ``TRACKER_DEPTH`` entries, one-cycle lookup,        |
|                    |            | held-request queue                                             |
+--------------------+------------+----------------------------------------------------------------+
| ``irx_payload``    | core       | circular payload buffer of 256 doublewords on the two 256x32   |
|                    |            | macros                                                         |
+--------------------+------------+----------------------------------------------------------------+
| ``irx_dispatch``   | core       | in-order dispatch of reads and atomics, write engine           |
+--------------------+------------+----------------------------------------------------------------+
| ``irx_bank`` (4)   | core       | executor queue, arbiter, two 512x32 macros, read capture       |
|                    |            | registers, read-modify-write ALU                               |
+--------------------+------------+----------------------------------------------------------------+
| ``irx_fabric``     | core       | fabric port registers, routing to the banks, in-order read     |
|                    |            | return                                                         |
+--------------------+------------+----------------------------------------------------------------+
| ``irx_respond``    | core       | response builder, return buffer, egress credits                |
+--------------------+------------+----------------------------------------------------------------+
| ``irx_egress``     | core, link | 16-entry crossing FIFO, response stream master, credit return  |
+--------------------+------------+----------------------------------------------------------------+
| ``irx_fifo_flush`` | core, link | handshake that empties a stream FIFO when either side resets   |
+--------------------+------------+----------------------------------------------------------------+
| ``irx``            | all        | top level, reset synchronizers                                 |
+--------------------+------------+----------------------------------------------------------------+

3.2 NREAD pipeline
------------------

Doubleword address bits [1:0] select the bank, so a 256-byte access touches
each bank eight times. The NREAD path is budgeted below in core cycles,
counted from the cycle in which the last header beat is read from the ingress
FIFO. The budget holds without contention, that is with a free egress credit,
an empty held-request queue and banks that are not serving an atomic or a
fabric access.

+-------+----------------------------------------------------------------+------------------+
| Cycle | Stage                                                          | Unit             |
+=======+================================================================+==================+
|     0 | last header beat read from the ingress FIFO                    | ``irx_decode``   |
+-------+----------------------------------------------------------------+------------------+
|     1 | decoded request registered                                     | ``irx_decode``   |
+-------+----------------------------------------------------------------+------------------+
|     2 | window match and translation registered                        | ``irx_window``   |
+-------+----------------------------------------------------------------+------------------+
|     3 | ordering lookup registered, with hold and mask                 | ``irx_order``    |
+-------+----------------------------------------------------------------+------------------+
|     4 | dispatch register drives the bank request bus                  | ``irx_dispatch`` |
+-------+----------------------------------------------------------------+------------------+
|     5 | bank request register and arbitration, macro inputs driven     | ``irx_bank``     |
+-------+----------------------------------------------------------------+------------------+
|     6 | macro clocked, read data after the falling edge, captured at   | ``irx_bank``     |
|       | the end of the cycle                                           |                  |
+-------+----------------------------------------------------------------+------------------+
|     7 | return bus driven from the capture register                    | ``irx_bank``     |
+-------+----------------------------------------------------------------+------------------+
|     8 | return data registered at the response builder, bypassing the  | ``irx_respond``  |
|       | return buffer                                                  |                  |
+-------+----------------------------------------------------------------+------------------+
|     9 | response header formed with the first data and written to the  | ``irx_respond``  |
|       | egress FIFO                                                    |                  |
+-------+----------------------------------------------------------------+------------------+

The response header enters the egress FIFO 9 cycles after the request header
left the ingress FIFO, which leaves two cycles of the limit of 11 in reserve.
The builder has no output register, so a beat is written into the FIFO in the
cycle in which it is formed.
The budget ends at the FIFO write, as the interface specification counts it,
and the start rule of section 4.1, which decides when the link side sends the
packet, leaves it unchanged. In the release run r09 the latency check
(``make nread-latency``) measured the header at the FIFO write after 9 core
cycles at the latest, over every bank start.
The builder starts a response only when its first data is present, so a header
never waits in the FIFO for its data. The following doublewords are dispatched
one per cycle behind the first and reach the FIFO one per cycle, faster than
the link side sends them.

An atomic takes the same path. At its bank it reads in cycle t, computes in
t+1 and writes in t+2, and its old value is returned from the capture register
in t+1 like read data.

3.3 Write path and throughput
-----------------------------

A write header passes stages 1 to 3 while its payload is appended to the
payload buffer at one beat per core cycle. The ingress FIFO is read at 80 MHz
and filled at 62.5 MHz, so a 256-byte SWRITE is accepted in 32 link cycles
whenever the payload buffer has room. The write engine is described in
section 7.

The workload run of the testbench reports two figures. ``swrite_cycles`` is the
largest number of link cycles taken to accept the 32 payload beats of one
256-byte SWRITE, and ``nread_cycles`` the largest number of link cycles between
the first and last data beat of one 256-byte NREAD response. Both must be 32 or
less. The sign-off bench of the release run r09 gives 32 for both. In the
four-state simulator the workload was last recorded in r02, which gave 32 for
``nread_cycles`` after its fix.

4. Credits and the return buffer
================================

4.1 Egress credits
------------------

The egress FIFO has 16 entries. The response builder keeps a count of entries
in use (``credits_in_use``). It adds the entries that it reserves in a cycle
and subtracts the number that the egress returns in that cycle
(``credit_return``). No beat is written without a reserved entry, so the FIFO
is never written when full, and the testbench asserts this.

Each doubleword of an NREAD, and the old value of an atomic, takes a credit
when it is dispatched. The header of a response with data takes its credit
together with the first doubleword, because a header that waited for a credit
held by its own data would never be sent. A response without data takes its
credit before it is written. Each kind of reservation has its own limit on the
count, given below, so that all 16 entries can be used.

+------------------------------------------------------+----------+----------------------+
| Reservation                                          | Entries  | Taken with at most   |
+======================================================+==========+======================+
| status response, an NWRITE_R completion or a         |        1 | 13 in use            |
| rejection                                            |          |                      |
+------------------------------------------------------+----------+----------------------+
| first doubleword of a data response, with its header |        2 | 14 in use            |
+------------------------------------------------------+----------+----------------------+
| later doubleword of a data response                  |        1 | 15 in use            |
+------------------------------------------------------+----------+----------------------+

The limits are registered from the count of the following cycle, so each
leaves room for what the other kinds can reserve in the same cycle. At most 3
entries are reserved in one cycle, a status response beside a first doubleword
and its header, which keeps the entries in use at 16 or less. A return is also
counted as room in the cycle in which the egress shows it (``credit_seen``),
one cycle before it is summed, and so is a return being summed in that cycle.
Each such return raises every limit by one entry, up to two. A reservation
made on such a return can take the count to 17 for one cycle, while the
entries in use stay at 16 or less.

Credits come back in the core domain for every beat read by the link side,
through the synchronized read pointer, for every entry emptied by a link-reset
flush, and for every beat that the egress drops while its link side is in
reset.

The link side starts a response packet only when the whole packet, or at least
8 of its beats, is in the egress FIFO. It reads the packet length from the
header at the FIFO head. The FIFO size follows from this rule and the credit
loop, which runs from a beat read by the link side, through the read-pointer
synchronizer, the credit check of the dispatch, the bank and the response
builder, to the FIFO write of the doubleword that takes the freed entry and
the write-pointer synchronizer of the link side. While the link side sends a
beat in every cycle, the entries in that loop are not available to it, so
when the last beat of one packet leaves, the FIFO holds at most 16 entries
less the loop's length in link cycles of the next packet. The next packet of
more than 8 beats starts at once only if that is 8 or more, so the loop must
be no longer than 8 link cycles (128 ns). The early credit check above and the
builder's direct FIFO write keep it within that, and the workload run measures
a response beat in every link cycle across back-to-back NREADs of 16 to 256
bytes. The packet is then sent without a gap for lack of
data, unless a core reset cuts it (section 2.2) or one bank is held for longer
than this lead by a run of older write doublewords together with fabric
traffic on that bank. In the second case the bank's doublewords reach the FIFO
after it has run dry, and the packet has a gap, which the interface
specification, section 2.3, states as a limit. Writes alone never cause it,
because a read and a write doubleword that want one bank in the same cycle
take turns (section 8). The bench run ``held_bank`` holds a bank past the lead
with writes alone, with fabric writes and with fabric reads, and accepts a gap
only in the last two and only after the 8th beat.

4.2 Credits across a link reset
-------------------------------

Credits for reads that are still in the banks when the link side is reset stay
counted until their data arrives. Each such beat is then either written, and
dropped or flushed by the egress, which returns its credit, or it belongs to a
response cut by the reset. After a link reset the core stops writing a cut
response and returns its credits itself, releasing the credit of each
discarded beat in the cycle in which it is discarded. A response counts as cut
when ``link_in_reset`` was set at any time between its header and its last
beat, because a tail written after the link side came back would leave without
its header.

4.3 Return buffer
-----------------

The banks can return data out of order. A bank busy with an atomic or a fabric
access delays its own doublewords while the other banks go on. The response
builder therefore holds a return buffer of 16 slots. Each read doubleword and
each atomic takes the next slot when it is dispatched, so slots are allocated
in dispatch order. The slot number travels with the request as its tag
(``exe_tag``) and comes back with the data (``ret_tag``), which is written into
that slot. The builder drains the slots in order into the egress FIFO at one
beat per cycle. A doubleword that arrives when it is the next one expected
bypasses the buffer, which keeps cycle 8 of the NREAD pipeline.

A slot is held from dispatch until its beat is written or discarded. That is
never longer than the egress credit of the same doubleword is held, so a read
that holds a credit always finds its slot free. The slots are thereby counted
in the read credits and need no count of their own.

4.4 Fabric read return
----------------------

Fabric reads take a place in an 8-place return buffer of the fabric port when
they are accepted, and ``fab_req_ready`` is 0 for a read while all 8 places
are taken. Each bank returns a granted fabric read after a fixed latency, and
the port returns the data in request order.

5. Memories
===========

5.1 Organization
----------------

All ten macros are the kit's sky130 SRAMs on ``core_clk``. They are listed
below. The placed size is that of the macro turned with its long side north to
south.

+----------------+----------------------------------------+-------+------------------------+--------------------------+-----------------+------------------+
| Use            | Macro                                  | Count | Organization           | Ports used               | LEF size (um)   | Placed size (um) |
+================+========================================+=======+========================+==========================+=================+==================+
| banks 0 to 3   | ``sky130_sram_2kbyte_1rw1r_32x512_8``  |     8 | 4 banks of 512 x 64,   | port 0 read and write,   | 683.10 x 416.54 | 416.54 x 683.10  |
|                |                                        |       | low and high word      | port 1 tied off          |                 |                  |
+----------------+----------------------------------------+-------+------------------------+--------------------------+-----------------+------------------+
| payload buffer | ``sky130_sram_1kbyte_1rw1r_32x256_8``  |     2 | 256 x 64, low and high | port 0 write, port 1     | 479.78 x 397.50 | 397.50 x 479.78  |
|                |                                        |       | word                   | read                     |                 |                  |
+----------------+----------------------------------------+-------+------------------------+--------------------------+-----------------+------------------+

In each bank the low macro holds bytes 0 to 3 and the high macro bytes 4 to 7
of a doubleword, and write mask bits [3:0] and [7:4] go to them. Port 1 of a
bank macro is tied off with ``csb1`` at 1, its address at 0 and ``clk1`` on the
core clock. The payload buffer uses both ports, because writing 32 beats and
reading them back through one port would take 64 core cycles, against the 41
core cycles (512 ns) that a 256-byte SWRITE spends on the link. The instance
inside each wrapper is named ``macro``.

The macros' supplies ``vccd1`` and ``vssd1`` are rings whose met4 bars run
along the short faces and whose met3 bars run along the long faces of the LEF
view. The macros obstruct met1 to met4.

5.2 Read timing
---------------

The macros take their inputs at the rising edge and drive read data after the
following falling edge. The data is captured at the next rising edge by a flop
beside the macro, with no logic between them, and the capture flop loads only
in the cycle after a read, because the read data is not held beyond it. The
budget of this half-cycle path at ss is given below. The macros have a
typical-only Liberty, so their figures carry the 10% typical-view derate and
are estimates.

+------------------------------------------------------+--------+
| Item                                                 | ns     |
+======================================================+========+
| half period, falling edge to the capture edge        |   6.25 |
+------------------------------------------------------+--------+
| setup uncertainty                                    |  -0.40 |
+------------------------------------------------------+--------+
| available                                            |   5.85 |
+------------------------------------------------------+--------+
| falling edge to read data, 0.529 x 1.188 (estimate)  |   0.63 |
+------------------------------------------------------+--------+
| left for the wire to the capture flop and its setup  |   5.22 |
+------------------------------------------------------+--------+

A read net whose loads are not all capture flops (the payload read data, which
leaves its channel) gets a ``buf_4`` beside the macro pin before global
placement, so that placement already times the wire beyond it. The buffer is
fixed after the first legalization, and only the short net into it is held.

5.3 Pin slew
------------

The address and mask pins of the macros carry a slew limit of 0.04 ns
(6.9 fF of pin capacitance). There are 144 of them: 8 x (9 address + 4 mask)
on the bank macros and 2 x (8 + 4 + 8) on the payload macros, whose port 1
address is used. The RTL ties the port 0 write masks of the payload macros,
so 136 are driven. The SRAM Liberty measures slew between 10% and 90% of the
swing, while the cell library uses 20% to 80%. In cell terms the pin therefore
needs about 0.030 ns, which an ``inv_16`` alone did not meet, at 0.044 to
0.056 ns in r01.

Every driven address and mask pin gets a chain of three stages,
``sky130_fd_sc_hd__buf_12``, ``sky130_fd_sc_hd__clkinv_16`` and
``sky130_fd_sc_hd__clkinv_16``, placed beside the pin. The buffer's output edge
does not depend on its input, and each inverter sharpens it for the next. The
pin slew report reads each slew in the SRAM's own thresholds. At the first
placement of r01 (tracker depth 32) all 136 driven pins were at or under 0.0381
ns, with the last stage at most 17.7 um from its pin. The chains are placed
beside their pins before global placement and fixed after the first
legalization, so the clock-tree, routing and ECO steps never move them. A pin
is listed as a macro pin exception only where the layout shows that no cell
meets the limit.

6. Ordering
===========

6.1 Tracker
-----------

No read or atomic passes an earlier write to any of its doublewords, whatever
the priorities (interface specification, section 7.1). The tracker enforces
this with ``TRACKER_DEPTH`` entries. A write takes an entry when its last beat
arrives with a legal length and holds it until its count of unwritten
doublewords reaches zero.

An atomic also takes an entry at the lookup, and waits there for a free one,
so that ``STATUS[7:0]`` counts it. Its entry never matches a later lookup, and
it is freed one cycle after the atomic enters its bank queue. Later reads and
atomics follow the atomic in order through the lookup register, the
held-request queue, the dispatch register and the bank queue, which serves
them oldest first. Later writes wait for every older atomic in the write
engine (section 7). An atomic entry that matched until dispatch would hold
the next atomic to the same doubleword until the first one's bank write, which
spaces them about 6 cycles apart instead of 3. Counterexample 5 of the
pipeline model shows this (Lisnaskea-IRX ordering models, section 6.5). The
fields of an entry are listed below.

+-------------------+-------+--------------------------------------------------------------+
| Field             | Bits  | Use                                                          |
+===================+=======+==============================================================+
| valid             |     1 | entry in use                                                 |
+-------------------+-------+--------------------------------------------------------------+
| match             |     1 | entry takes part in the lookup, 1 for a write and 0 for an   |
|                   |       | atomic                                                       |
+-------------------+-------+--------------------------------------------------------------+
| first             |    11 | first doubleword index                                       |
+-------------------+-------+--------------------------------------------------------------+
| last              |    11 | last doubleword index                                        |
+-------------------+-------+--------------------------------------------------------------+
| count             |     6 | doublewords not yet written, 0 to 32                         |
+-------------------+-------+--------------------------------------------------------------+
| type              |     2 | SWRITE, NWRITE_R or atomic                                   |
+-------------------+-------+--------------------------------------------------------------+
| priority          |     2 | for status and errors only                                   |
+-------------------+-------+--------------------------------------------------------------+
| TID               |     8 | for the NWRITE_R response                                    |
+-------------------+-------+--------------------------------------------------------------+
| payload position  |     8 | first payload doubleword in the payload buffer               |
+-------------------+-------+--------------------------------------------------------------+

6.2 Lookup
----------

The lookup compares a read or atomic with every valid, matching entry in one
cycle. The request's first and last doubleword index are held in four copies
of the lookup register, each of which drives a quarter of the entries. Each
entry compares both bounds with the stored bounds, qualifies the result with its
valid and match bits, and the results are reduced to one registered hold bit
and one registered mask of the entries found. The reduction drives one flop.

An entry taken in cycle t is seen by the lookup in t+1, and an entry freed in
cycle t is still seen in t, which only costs a cycle. Two rules follow, and
the pipeline keeps both.

- A write's entry is taken at least one cycle before the lookup of any later
  read or atomic, so that the lookup cannot miss it.
- An entry is not taken again in the cycle in which it is freed, so that its
  valid bit is 0 for at least one cycle.

6.3 Held-request queue
----------------------

A read or atomic that overlaps no entry loads the dispatch register, provided
the held-request queue is empty and the dispatch register can take it.
Otherwise it moves, with its mask, into an in-order queue of held requests
(4 places). A request that the dispatch register cannot take enters the queue
with a clear mask and leaves at its head in order, so the window stage keeps
moving. A stalled window stage had held an SWRITE to 33 link cycles in the
workload run of r02.
``STATUS[15:8]`` counts every request in the queue.

Later reads and atomics follow the queue while it is not empty, but later
writes pass the lookup and keep their payload flowing, so a held read does not
stop the link. Writes and atomics wait at the lookup only for a free entry.
Stages 0 to 2 stop, through a skid register, only when the queue is full or a
write or atomic finds no free entry.

Every cycle, each held-request mask, from the lookup register through every
queue place, is replaced by its AND with the tracker's valid bits. A cleared
bit therefore stays cleared, even when its entry is taken again by a later
write. The head leaves the queue when that AND is zero. Without this rule a
read looked up in the cycle in which an entry is freed keeps that entry in its
mask, and if a later write takes the entry, the read waits for the write while
the write engine holds the write behind the read, so neither moves.

6.4 Model checking
------------------

The ordering protocol and the lookup pipeline are model-checked with two
Murphi models before the ordering RTL is written, and ``make model`` runs them
outside CI. The message model covers requests, commits, dispatches, write
acknowledges and entry releases, at the smallest size at which requests
collide, and treats a message that a state does not expect as an error. The
pipeline model steps the lookup register, the held-request queue and the
tracker cycle by cycle, with all their tables and only the stalls and bypasses
stated here. Both check ownership of entries, the data read, the order of
section 6.1 and freedom from deadlock. They leave out the fabric port, the
windows, the payload data and the response framing. A model that runs past
five minutes is cut down, and its run record states what it leaves out. Each
counterexample becomes a testbench case.

7. Payload buffer and write engine
==================================

The payload buffer is a circular buffer of 256 doublewords on the two
256x32 macros, enough for eight 256-byte payloads or more shorter ones. Port 0
writes and port 1 reads. Payload beats are appended at the tail at one per
core cycle. When a write's last beat arrives with a legal length, the write
takes its tracker entry with the position of its first doubleword. A write
that ends early, runs long, misses every window or is cut by a reset takes no
entry, its payload is dropped by moving the tail back to the start of the
packet, and an NWRITE_R among them is answered with ERROR. When the tail would
reach the head, the ingress FIFO is not read until the head moves.

The write engine serves committed writes oldest first from the head. It reads
the payload on port 1 and sends one doubleword per cycle to the bank that
address bits [1:0] select, with the byte mask of a short NWRITE_R where one
applies. It sends none of a write's doublewords until every older read and
atomic has sent all of its own. Each entry counts its doublewords not yet
written, and the banks return one write acknowledge for each. The entry is
freed, and an NWRITE_R answered, only when the count reaches zero.

8. Banks and arbitration
========================

Each bank has a queue of executor requests (4 places), a round-robin arbiter,
two 512x32 macros, the read capture registers and a read-modify-write ALU. The
dispatch register drives a request in cycle 4. The bank registers it and
arbitrates in cycle 5 and drives the macro inputs from the arbiter output
through one inverter or buffer stage. The macro is clocked at the start of
cycle 6, and the capture register drives the return bus in cycle 7. An idle
queue passes a request to the arbiter in the cycle in which it arrives. The
queue's ready is registered and may be used by dispatch one cycle late, so the
queue keeps two spare places.

The dispatch register and the write engine feed the queues. When a read or
atomic and a write doubleword want the same bank in one cycle, they take
turns, held by a one-bit register that flips on each such conflict. The order
between the two is free, because the tracker holds a read behind an older
write to its doubleword and the write engine waits behind older reads.

The queue is served oldest first, and the arbiter alternates between its head
and the fabric port. An atomic reads in t, computes in t+1 and writes in t+2,
and the bank grants nothing else in those three cycles, so one atomic
completes per bank every three cycles and no fabric access falls inside one.
A write acknowledge is returned with the tracker entry for each WRITE when the
macro is written. The operations of the executor request are coded as below.

+-------+-------------------+------------------------------------------------------------+
| Code  | Operation         | Written value                                              |
+=======+===================+============================================================+
|     0 | READ              | none                                                       |
+-------+-------------------+------------------------------------------------------------+
|     1 | WRITE             | write data under the byte mask                             |
+-------+-------------------+------------------------------------------------------------+
|     2 | increment         | old + 1                                                    |
+-------+-------------------+------------------------------------------------------------+
|     3 | decrement         | old - 1                                                    |
+-------+-------------------+------------------------------------------------------------+
|     4 | set               | all ones                                                   |
+-------+-------------------+------------------------------------------------------------+
|     5 | clear             | zero                                                       |
+-------+-------------------+------------------------------------------------------------+
|     6 | swap              | new value                                                  |
+-------+-------------------+------------------------------------------------------------+
|     7 | compare-and-swap  | new value if old equals the compare value, otherwise old   |
+-------+-------------------+------------------------------------------------------------+
|     8 | test-and-swap     | new value if old is zero, otherwise old                    |
+-------+-------------------+------------------------------------------------------------+

9. Fabric port
==============

The fabric port registers its inputs at the boundary and drives its outputs
from flops. An accepted request is routed by address bits [1:0] to its bank,
with bits [10:2] as the row, and waits there for the grant. Requests to one
bank are granted in acceptance order, so a fabric write is seen by every
fabric read accepted after it. Writes are posted. Reads return through the
8-place buffer of section 4.4. ``fab_req_ready`` is 0 while the core is in
reset. The behaviour at the port is specified in the interface specification,
section 4.

10. Floorplan
=============

10.1 Outline
------------

The outline is a fixed figure of the floorplan, the one reached at the RTL
freeze (section 1.1), so that a later netlist change cannot move it. The core
is 12,241 sites of 0.46 um by 461 rows of 2.72 um, and the die adds a margin
of 22 sites east and west and 4 rows north and south. The derivation is given
below.

+-------------------------------------------------------------+-------------------------+
| Quantity                                                    | Value                   |
+=============================================================+=========================+
| core, 12,241 x 0.46 by 461 x 2.72                           | 5,630.86 x 1,253.92 um  |
+-------------------------------------------------------------+-------------------------+
| die, with margins of 10.12 um east and west and 10.88 um    | 5,651.10 x 1,275.68 um  |
| north and south                                             |                         |
+-------------------------------------------------------------+-------------------------+
| die area                                                    | 7,208,995 um2           |
+-------------------------------------------------------------+-------------------------+
| die area goal of the limits                                 | at most 7,209,200 um2   |
+-------------------------------------------------------------+-------------------------+

At the freeze the outline was sized from the synthesized netlist with scan
flops, as cell area plus macro area divided by a utilization of 0.46 at an
aspect ratio of 4.5:1 (582,898 um2 of cells and 2,657,733 um2 of macros in the
release run r05). The floorplan script now only reports the cell and macro
area, and the placement check fails a die that differs from the outline above
or exceeds the goal. In r05 standard cells took about 0.58 mm2 of the 4.40 mm2
outside the macros, a density of about 13%. Area is never the limit. The band
is sized by the aspect ratio, and the channel mouths and the long buses are
what need care.

10.2 Macro row
--------------

The macros stand in one row along the north edge, turned so that their long
side runs north to south, with their top edges in line. A routing corridor of
at least 20 um is left between the row and the north core edge. The west macro
of each bank is turned to R90, so that its port 0 data faces east and its
port 0 control faces south. The east macro is its mirror image (MXR90). The
two face each other across a channel of 140 um that holds only the read
capture registers and the input drivers. The payload pair is laid out the same
way around a middle channel of 120 um, which holds the port 0 write drivers of
both. Their port 1 read data faces an outer channel of 100 um on each side.
The faces of the placed macros are listed below.

+----------------+-------------+-------------------+-------------------+----------------+----------------------+
| Macro          | Orientation | East face         | West face         | South face     | North face           |
+================+=============+===================+===================+================+======================+
| bank, west     | R90         | port 0 data       | port 1 tie-offs   | port 0 control | port 1 tie-offs      |
|                |             | (channel)         | and ``clk1``      | (band)         | (corridor)           |
|                |             |                   | (gap)             |                |                      |
+----------------+-------------+-------------------+-------------------+----------------+----------------------+
| bank, east     | MXR90       | port 1 tie-offs   | port 0 data       | port 0 control | port 1 tie-offs      |
|                |             | and ``clk1``      | (channel)         | (band)         | (corridor)           |
|                |             | (gap)             |                   |                |                      |
+----------------+-------------+-------------------+-------------------+----------------+----------------------+
| payload, west  | R90         | port 0 data       | port 1 read data  | port 0 control | three port 1 address |
|                |             | (middle channel)  | (outer channel)   | (band)         | pins and ``csb1``    |
|                |             |                   |                   |                | (corridor)           |
+----------------+-------------+-------------------+-------------------+----------------+----------------------+
| payload, east  | MXR90       | port 1 read data  | port 0 data       | port 0 control | three port 1 address |
|                |             | (outer channel)   | (middle channel)  | (band)         | pins and ``csb1``    |
|                |             |                   |                   |                | (corridor)           |
+----------------+-------------+-------------------+-------------------+----------------+----------------------+

Every macro has used port 1 pins on its north face in both orientations,
``csb1`` and some ``addr1`` bits. On the bank macros they are tie-offs, and on
the payload macros they are driven read controls. They face north across the
corridor, which the router uses for their wires. The floorplan check computes
every used pin's face from its placed orientation, and it reads a pin as facing
the die edge when that face lies closer than 20 um to the edge. The north faces
lie 22.00 um inside the core edge, so these pins pass.

From west to east the row holds the payload pair and then banks 0 to 3. The
row arithmetic is given below, with x counted from the west core edge as the
settings and the macro placement script set it. Back-to-back bank macros are
kept 60 um apart, which leaves room for the tie-offs and port 1 clocks on
their back faces.

+------------------------------------------+------------+-------------+-------------+
| Element                                  | Width (um) | West x (um) | East x (um) |
+==========================================+============+=============+=============+
| payload west channel                     |     100.00 |        0.00 |      100.00 |
+------------------------------------------+------------+-------------+-------------+
| payload macro, west                      |     397.50 |      100.00 |      497.50 |
+------------------------------------------+------------+-------------+-------------+
| payload middle channel                   |     120.00 |      497.50 |      617.50 |
+------------------------------------------+------------+-------------+-------------+
| payload macro, east                      |     397.50 |      617.50 |    1,015.00 |
+------------------------------------------+------------+-------------+-------------+
| payload east channel                     |     100.00 |    1,015.00 |    1,115.00 |
+------------------------------------------+------------+-------------+-------------+
| bank 0, west macro, channel, east macro  |     973.08 |    1,115.00 |    2,088.08 |
+------------------------------------------+------------+-------------+-------------+
| gap                                      |      60.00 |    2,088.08 |    2,148.08 |
+------------------------------------------+------------+-------------+-------------+
| bank 1                                   |     973.08 |    2,148.08 |    3,121.16 |
+------------------------------------------+------------+-------------+-------------+
| gap                                      |      60.00 |    3,121.16 |    3,181.16 |
+------------------------------------------+------------+-------------+-------------+
| bank 2                                   |     973.08 |    3,181.16 |    4,154.24 |
+------------------------------------------+------------+-------------+-------------+
| gap                                      |      60.00 |    4,154.24 |    4,214.24 |
+------------------------------------------+------------+-------------+-------------+
| bank 3                                   |     973.08 |    4,214.24 |    5,187.32 |
+------------------------------------------+------------+-------------+-------------+
| east end                                 |     443.54 |    5,187.32 |    5,630.86 |
+------------------------------------------+------------+-------------+-------------+

The row runs from x 100.00 to 5,187.32 um, 5,087.32 um in all, and leaves
443.54 um at the east end of the 5,630.86 um core. The
macro placement script moves the row flush with the east core edge when less
than 14 um would remain, so that no strip narrower than a tap spacing holds
cells. Every macro has a placement keep-out of 2.72 um, one row.

The script lowers the top edge of every macro from the 20 um minimum corridor
to the nearest y that lies 0.8 um above a multiple of 6.9 um on the die, the
grid on which the router reached every pin of these SRAMs. The top edges lie
at y 1,242.80 um on the die, and the corridor is 22.00 um. The heights are
derived below in core coordinates.

+------------------------------------------------------------+-------------+
| Quantity                                                   | Value (um)  |
+============================================================+=============+
| core height                                                |    1,253.92 |
+------------------------------------------------------------+-------------+
| corridor over every macro                                  |       22.00 |
+------------------------------------------------------------+-------------+
| turned bank macro                                          |      683.10 |
+------------------------------------------------------------+-------------+
| band under the banks, 1,253.92 - 22.00 - 683.10            |      548.82 |
+------------------------------------------------------------+-------------+
| turned payload macro                                       |      479.78 |
+------------------------------------------------------------+-------------+
| band under the payload pair, 1,253.92 - 22.00 - 479.78     |      752.14 |
+------------------------------------------------------------+-------------+

10.3 Logic band
---------------

A logic band runs south of the row, and the east end is free of macros over
the full height. The bank buses run east to west in the band, and only met5
and the grid cross the macros. The areas are listed below, with x and y
counted from the south-west core corner.

+--------------------------+----------------------------------+------------------------------------------------+
| Area                     | Extent (um)                      | Use                                            |
+==========================+==================================+================================================+
| band under the payload   | x 0 to 1,115, y 0 to 752         | logic, placed freely                           |
| pair                     |                                  |                                                |
+--------------------------+----------------------------------+------------------------------------------------+
| band under the banks     | x 1,115 to 5,187, y 0 to 549     | logic, placed freely                           |
+--------------------------+----------------------------------+------------------------------------------------+
| east end                 | x 5,187 to 5,631, full height    | logic, placed freely                           |
+--------------------------+----------------------------------+------------------------------------------------+
| bank channels            | 140 x 683 each                   | read capture registers and macro input drivers |
|                          |                                  | only, under a soft blockage                    |
+--------------------------+----------------------------------+------------------------------------------------+
| payload channels         | 100, 120 and 100 wide, 480 high  | port 1 read capture (outer), port 0 write      |
|                          |                                  | drivers (middle)                               |
+--------------------------+----------------------------------+------------------------------------------------+
| corridor                 | 22.00 over the whole row         | wires to the north-facing port 1 pins          |
+--------------------------+----------------------------------+------------------------------------------------+

Soft blockages keep logic out of the bank and payload channels and the gaps
between banks. Capture registers, read buffers, input drivers and pin driver
chains are placed beside their pins before global placement and held there
while it runs, so that each bank's logic is drawn to its own macros. After
global placement a repair buffer that lands in a channel is moved out to its
mouth, and timing is repaired again. No region fences are used, because fences
in the global placer pushed logic into the channels, and slack fell to -14.7 ns
in a trial placement whose run was not recorded. The units therefore take their
places from their connections and pins. The return buffer's slot registers,
their select logic and the read multiplexer get one site of padding on each
side, and the global placer keeps a density of at most 10% at the band's east
entrance below the last macro.

Placement runs at a target density of 0.40. At 0.20 global routing after
repair overflowed on 119 gcell edges in r08, against 2,173 at 0.40 in r09,
but the band then spread over the east end and the clock sections overran
their loads, as the run record r08 shows.

A bank channel mouth is crossed by 9 address, 64 write data, 8 mask, the
select and write enable and 64 read data wires, and the input drivers held in
the channel merge write data from two or three wires each, so a mouth carries
about 240 nets. The channels are 140 um wide, which gives about 450 vertical
tracks on met2 and met4 beside the 3.2 um strap pair. The nets counted at
each mouth by the placement report of the release run r09 are given below.

+----------+------------------------+
| Bank     | Nets at the mouth      |
+==========+========================+
|        0 |                    234 |
+----------+------------------------+
|        1 |                    255 |
+----------+------------------------+
|        2 |                    247 |
+----------+------------------------+
|        3 |                    230 |
+----------+------------------------+

10.4 Pins
---------

Pins are placed by interface, with the link streams on the west edge, the
fabric port on the east edge and the APB, clock, reset and test pins on the
south edge. The north edge has none. The pin sides, layers and positions are
given in the Lisnaskea-IRX integration notes, section 3. The west and east
edges each carry 152 pins on the 1,253.9 um core height, an average pitch of
8.2 um against a met3 track pitch of 0.68 um.

Every signal port meets one ``buf_4`` placed straight inside its pin, with no
other load on the short net between them, so the chip top sees one known cell
at each pin. The buffer is fixed after the first legalization. The clock ports
meet the root cells of their trees instead.

11. Clock tree
==============

``core_clk`` enters at the middle of the south edge on met4. Every register
and every SRAM clock pin is reached through six cells of the tree: a root at
the pin, a feed, a section driver, a tap, a branch and a leaf. The feed is a
buffer and the other four cells above the leaf invert, so the registers see
the rising edge of the pin. Leaves whose sinks the routed tree leaves early
get one clock delay buffer on their input from the skew round, which is
built into the tree before the final route (section 11.3), so their sinks
are reached through seven cells. Every clock net above the
leaves is a trunk, the nets of the delay buffers included. Its routed wires
run on met3 (east to west) and met4 (north to south) only, at double width
and double spacing. Only the via stacks down to cell pins, inside each
cell's outline, use lower layers, and the trunk report lists them. Leaf nets
use the default rule. Core-clock skew must stay within 0.6 ns and insertion
delay under 3.5 ns, with clock transitions under 0.5 ns, at every corner.
Skew is the spread of the latest arrivals of the rising edge at all register
and SRAM clock pins, with the late derates applied, as the clock report
measures it.

11.1 Levels
-----------

The trunk line runs east to west at the middle of the logic band under the
banks (y 284 um on the die). Each side of the pin is about 2.8 mm long. At
the slow corner ``clkinv_16``, the strongest clock inverter, reaches the
0.42 ns slew bound of section 11.3 at about 0.40 pF, which is about 1,500 um
of trunk wire, so four inverting levels of the earlier tree could not carry
the line and their own pins within that bound. The feed level adds a
``clkbuf_16``, whose input takes 7.5 fF against 38 fF for ``clkinv_16``, so
the root can carry the riser and a long line to few light pins. The levels
are listed below. Loads are estimates made while the tree is built, with
0.26 fF a micron on trunk wire (0.21 fF a micron as extracted on the double
rule, on routes about a quarter longer than the spanning estimate) and
0.17 fF a micron on leaf wire. Every level also keeps to the fanout limit of
16.

The counts of the built tree are those of the release runs r12 and r20,
which built the same counts.

+----------+--------------------------+-------+--------------+------------+----------------------------------+
| Level    | Cell                     | Count | Fanout       | Load limit | Placement                        |
+==========+==========================+=======+==============+============+==================================+
| root     | ``clkinv_16``            |     2 | feeds        | 0.33 pF    | at the clock pin, one for each   |
|          |                          |       |              |            | side                             |
+----------+--------------------------+-------+--------------+------------+----------------------------------+
| feed     | ``clkbuf_16`` to ``_4``  |     6 | sections     | 0.22 pF    | on the trunk line, inwards of    |
|          |                          |       |              |            | its sections                     |
+----------+--------------------------+-------+--------------+------------+----------------------------------+
| section  | ``clkinv_16`` to ``_2``  |    13 | taps         | 0.32 pF    | on the trunk line, inwards of    |
|          |                          |       |              |            | its taps                         |
+----------+--------------------------+-------+--------------+------------+----------------------------------+
| tap      | ``clkinv_16`` to ``_1``  |    62 | up to 10     | 0.36 pF    | on the trunk line, under its     |
|          |                          |       | branches     |            | branches                         |
+----------+--------------------------+-------+--------------+------------+----------------------------------+
| branch   | ``clkinv_16`` to ``_1``  |   207 | up to 16     | 0.32 pF    | at the centre of its leaves      |
|          |                          |       | leaves       |            |                                  |
+----------+--------------------------+-------+--------------+------------+----------------------------------+
| leaf     | ``sdlclkp_4`` to ``_1``  | 2,134 | up to 10     | 36 fF      | at the centre of its registers,  |
|          | (gates); ``clkbuf_8`` to |       | or 16        | (gate),    | or beside its macro pin          |
|          | ``clkdlybuf4s50_2``      |       | registers    | 65 fF      |                                  |
|          | (other registers, macro  |       |              | (buffer)   |                                  |
|          | pins)                    |       |              |            |                                  |
+----------+--------------------------+-------+--------------+------------+----------------------------------+

The line from the pin to the far end of a side is shared out between the
root, the feeds, the sections and the taps. The taps of a side are cut into
sections of neighbours from the far end inwards, each section as long as its
load limit allows with its driver at its nearest tap. Each driver then moves
inwards along the trunk line by the wire that its spare load can carry,
which takes that wire off the level above. The sections are cut into feeds
in the same way, and the root carries the riser and the line out to the
farthest feed. The far groups are thus as long as their limits allow, and
the root's reach is as short as the levels below leave it. A tap with load
to spare is moved along the trunk line towards the middle by half the wire
it could still drive. Taps drive met4 ribs to their branches. Root, feed,
section and tap cells stand in the row under the met3 trunk line, so that
the trunk reaches each of their pins by a via stack inside the cell's
outline, and every trunk cell keeps two free sites on each side, so that its
via stacks and pin access stay inside its own outline. Near the pin many of
them meet at one point, and legalization would stack them over the
neighbouring rows, where their landings faced each other one or two met3
tracks apart. The sections, feeds and taps of each side are therefore laid
out along the trunk row, outwards from the pin and clear of its fixed cells,
each at least 1.84 um from the next. That gap holds a trunk wire at the
rule's width (0.60 um) with the rule's spacing (0.60 um) on both sides,
rounded up to the 0.46 um site grid. The cells are then fixed for every
later legalization. Taps and branches
group the cells below them by halving a group across its longer side until
the group is within the level's fanout and load limits, and stand at the
centre of the group. The cells of the tree get their supply connections as
they are placed.

11.2 Clock gates and macro pins
-------------------------------

Each clock gate is copied once for every cluster of its registers, so a gate
drives its own registers and no buffer follows it. A copy shares the enable
and test enable nets of its gate and is a leaf of the tree. In r09 the 76
gates became 1,573 leaves. Timing repair buffers their enable and test
enable nets to the fanout limit, and the gating checks on the copies are
timed with the other setup and hold checks. The gated registers are clocked
through the same six cells as the others, so gated and free branches need
no separate balance. The equivalence check of the final netlist takes each
copy as its gate, and the gate-copy check traces the enable, test enable and
clock of every copy to those of its gate.

Each SRAM clock pin gets a ``clkbuf_8`` of its own beside the pin as its leaf,
so the macros are clocked at the depth of the registers. The port 1 clock
pins of the bank macros sit about 650 um up the gaps between the macros and
the port 1 clocks of the payload macros about 420 um up their outer
channels. The macro leaves therefore get branches of their own (up to four
leaves each), so that a register branch never carries a wire up a gap. The
bank port 1 clocks serve a port that is tied off, but they are clock pins of
the macros, so they take part in the balance and in the skew and insertion
figures like every other sink.

11.3 Balance
------------

The tree is balanced in two steps. At the tree stage every sink sees the
same number of cells, and the tree is balanced by its structure and by drive
strength, on a global route of the whole block, because placement estimates
read the long trunk nets 15 to 20% light. A cell whose latest sink is early
is made one drive size weaker, from the roots down, as long as its latest
sink stays 0.15 ns short of the latest of the core and the worst slew at the
inputs it drives stays within 0.34 ns (trunk cells) or 0.20 ns (leaves). The
guard covers the arrivals that routing moves, the trunk bound lies under
0.42 ns by the ratio of extracted to estimated slew seen on the first routed
trees, and the leaf bound keeps the clock pins under 0.15 ns at the typical
corner. The pass repeats until no cell changes. Below ``clkbuf_2`` a leaf
buffer steps to the kit's clock delay buffers ``clkdlybuf4s15_2``,
``clkdlybuf4s25_2`` and ``clkdlybuf4s50_2``, which have the drive of
``clkbuf_2`` and more delay. The cells on the path to the latest sink are
then made one size stronger, from the leaf up, as long as each step makes
the latest sink earlier.

The structure alone cannot hold the limit. Routing moves single arrivals by
about 0.1 ns against the estimates, and the earliest sinks (gated and free
registers of the response builder and the egress FIFO near the pin) sit
behind leaves with 16 registers that the slew bounds keep from being made
weaker. In r12 the routed tree read 0.629 ns of skew at ss. The skew round
therefore balances the early end on a routed layout, with the customary
delay cells in front of early leaves, and builds them into the tree before
the block is routed for good:

- The block is routed once from the tree-stage database and finished. The
  late rising arrivals at ss are read on the extracted parasitics of that
  first layout, derates applied, at every register and SRAM clock pin.
- Each cell that drives a sink more than 0.50 ns before the latest gets a
  delay buffer on its clock input. The buffer is the smallest of
  ``clkdlybuf4s15_2``, ``clkdlybuf4s18_2``, ``clkdlybuf4s25_2``,
  ``clkdlybuf4s25_1``, ``clkdlybuf4s50_2`` and ``clkdlybuf4s50_1`` that lifts
  the cell's earliest sink to 0.50 ns before the latest, as long as its latest
  sink stays 0.05 ns short of the latest of the core, and otherwise the
  largest that keeps to that. The single-drive s15 and s18 cells are on the
  kit's list of cells kept out of use.
- The pass repeats up to three times, because a delay buffer's input is
  lighter than the leaf it feeds and so brings the other leaves of its
  branch earlier.
- The chosen buffers are written as a plan (the cell each one drives, its
  clock input and the buffer's cell) and built into the tree-stage database,
  each legalized beside the cell it drives while every other cell stays in
  place. The first layout is then discarded, and the block is routed again
  from that database, so the new nets are trunks like every other and take
  the trunk route of section 11.4.

The target of 0.50 ns leaves 0.10 ns of the limit for the new wires, the
arrivals that the second route moves, and the other corners. The count of
passes is fixed, and no pass runs on the final layout, because a delay cell
added there would have to be routed among fixed wires. Each delay buffer
gives its sinks the same delay, so the registers of one leaf stay together.
Delay buffers that stand in for a leaf buffer remain part of the first step.
The delay cell report lists every new cell with its delay, output slew and
sinks at ss, tt and ff, and fails when hold at or under 0 ns remains on a path
that one of its registers captures.

The build stops at the tree stage when a section, feed or root exceeds its
load limit, when the slew at any input on a core clock net or trunk exceeds
0.42 ns at ss on the global-route estimates (0.08 ns under the limit), when
the latest sink on those estimates arrives after 3.40 ns, or when a sink is
reached through any other number of cells than six, or through other than
four inverting ones. A placement that overloads the tree therefore shows at
the tree stage and not at sign-off. The skew on the estimates is reported
against 0.52 ns but does not stop the build. Timing repair follows the
balance.

11.4 Routing order
------------------

The block is routed twice from the tree stage, first from the tree alone and
then from the tree with the skew round's delay buffers (section 11.3), with
the same steps each time:

1. Every net is routed globally, and slew, capacitance, setup and hold are
   repaired on the global routes (hold with a margin of 0.1 ns), followed by
   antenna repair.
2. A via stack is drawn inside every trunk cell from each clock pin up to a
   met3 landing 1.0 um long, kept clear of the supply shapes and the other
   stacks by the trunk rule.
3. The trunk nets are routed first and alone, every other signal net set
   aside, each held to met3 and met4 on the trunk rule. The router keeps only
   the least spacing from the terminal of another net and from fixed wires,
   and writes its wire there at the default width. While the trunks are
   routed, each landing therefore stands in for its pin grown by the rule's
   extra spacing (0.30 um), and the supply shapes on met3 and met4 are
   covered by obstructions grown by the same amount.
4. Pieces at the default width are widened to the rule, and are left narrow
   only where the wider piece breaks a spacing rule in the router's check,
   in up to three passes. A gap narrower than the least spacing between two
   widened pieces of one net, as where a met4 rib drops to met3 on two
   tracks, is filled with a patch.
5. The trunks are held as fixed wires while every other net is routed and
   antennas are repaired, and are released for the router's final check.

The ECO round then repairs what the final route leaves, on the extracted
parasitics of every corner in both sign-off modes. A trunk net that it
changes is routed again first and alone, from the router's own pin access
with one round of obstruction rings round cells whose access left their
outline, since drawn stacks joined badly among the fixed wires of the other
nets.

11.5 Figures
------------

The figures below are from the own clock report on the final layout of the
release run r20 after the ECO round, with parasitics extracted at each
corner. The slow corner carries the aging derate (1.134 late on cells, 1.05
on nets). Every corner is within the limits.

+--------+----------------+-----------+-----------------+-------------------+-----------------+----------------+
| Corner | Insertion (ns) | Skew (ns) | Clock pin slew  | Worst clock slew  | Setup WNS (ns)  | Hold WNS (ns)  |
|        |                |           | (ns)            | (ns)              |                 |                |
+========+================+===========+=================+===================+=================+================+
| ss     | 2.702 to 3.226 |     0.524 |           0.236 |             0.424 |           0.142 |          0.419 |
+--------+----------------+-----------+-----------------+-------------------+-----------------+----------------+
| tt     | 1.473 to 1.835 |     0.362 |           0.136 |             0.261 |           3.213 |          0.181 |
+--------+----------------+-----------+-----------------+-------------------+-----------------+----------------+
| ff     | 0.984 to 1.248 |     0.264 |           0.094 |             0.186 |           4.039 |          0.082 |
+--------+----------------+-----------+-----------------+-------------------+-----------------+----------------+

The skew round of r20 read 0.622 ns of skew at ss on the first layout (2.594
to 3.216 ns) and gave 50 cells a ``clkdlybuf4s18_2`` in two passes, which
lifted the earliest sink to 2.719 ns on that layout's parasitics (0.498 ns
of skew before the new wires were routed). The final route moved the
latest sink to 3.226 ns and the earliest to 2.702 ns. The delay cell report
gives the figures below for the 50 cells, which clock 426 sinks. Hold is the
worst slack of the 907 endpoints that those sinks capture, and the report on
each cell is in ``runs/r20_reports/``.

+--------+-------------------+-------------------+---------------------------+
| Corner | Delay (ns)        | Output slew (ns)  | Hold behind them (ns)     |
+========+===================+===================+===========================+
| ss     | 0.420 to 0.471    | 0.071 at most     | +0.491                    |
+--------+-------------------+-------------------+---------------------------+
| tt     | 0.237 to 0.261    | 0.046 at most     | +0.181                    |
+--------+-------------------+-------------------+---------------------------+
| ff     | 0.151 to 0.166    | 0.033 at most     | +0.082                    |
+--------+-------------------+-------------------+---------------------------+

Skew at ss was 0.629 ns in r12, before the skew round existed, and 0.504 ns
in r17, with the skew round in the ECO round. The five-level tree of release
1.0 read 2.405 to 3.146 ns of insertion, 0.741 ns of skew and 0.592 ns of
worst clock slew at ss in r09, and 0.520 ns and 0.494 ns on the placement of
r06. The stages of the latest register's clock path at ss in r12 are listed
below, with the arrival of the clock edge at the input of the next stage.
The pin's driver is the ``buf_4`` of the port constraints.

+--------------------------------+-----------------+------------+
| Stage                          | Arrival (ns)    | Slew (ns)  |
+================================+=================+============+
| pin driver, to both roots      |           0.287 |      0.372 |
+--------------------------------+-----------------+------------+
| root (``clkinv_16``)           |           0.558 |      0.338 |
+--------------------------------+-----------------+------------+
| feed (``clkbuf_16``)           |           1.224 |      0.365 |
+--------------------------------+-----------------+------------+
| section (``clkinv_16``)        |           1.885 |      0.320 |
+--------------------------------+-----------------+------------+
| tap (``clkinv_16``)            |           2.176 |      0.355 |
+--------------------------------+-----------------+------------+
| branch (``clkinv_16``)         |           2.686 |      0.184 |
+--------------------------------+-----------------+------------+
| leaf (``sdlclkp_4``)           |           3.178 |      0.175 |
+--------------------------------+-----------------+------------+

The latest register left 0.32 ns of the 3.5 ns limit in r12, 0.31 ns in r17
and 0.27 ns in r20. The latest sinks are registers of bank 2 behind cells at
full strength and full load. The earliest were gated and free registers of
the response builder and the egress FIFO near the pin, whose cells the slew
bounds keep from being made weaker, and they are the sinks that the skew
round delays. About 950 sinks arrive within 0.1 ns of the latest, so no
single cell of the tree moves the skew (run record r11).

The link and APB trees are local to their regions, are built by the tree
builder from their pins and follow the same trunk rule.

12. Power grid
==============

12.1 Grid
---------

The block has one supply pair. The cells' ``VPWR`` and ``VPB`` and the macros'
``vccd1`` are on net ``VPWR``, and the cells' ``VGND`` and ``VNB`` and the
macros' ``vssd1`` are on net ``VGND``. The grid layers are listed below.

+--------+------------------------------------------+--------------+-------------+---------------+
| Layer  | Use                                      | Direction    | Width (um)  | Pitch (um)    |
+========+==========================================+==============+=============+===============+
| met1   | cell rails                               | east-west    |        0.48 | every row     |
+--------+------------------------------------------+--------------+-------------+---------------+
| met4   | core straps, outside the macros          | north-south  |        3.20 | 54.28 a pair  |
+--------+------------------------------------------+--------------+-------------+---------------+
| met5   | core straps over the whole core, the     | east-west    |        3.20 | 27.20 a pair  |
|        | block's supply pins                      |              |             |               |
+--------+------------------------------------------+--------------+-------------+---------------+
| met5   | macro grid, one strap on each met4 ring  | east-west    |        1.60 | four a macro  |
|        | bar                                      |              |             |               |
+--------+------------------------------------------+--------------+-------------+---------------+

The met4 straps run north to south in the band, the end regions and the
channels, since the macros obstruct met4. The met5 straps run east to west
over the whole core, macros included, and end 10.12 um inside the west and
east die edges, where the chip top feeds them. They are the block's supply
pins. Turned macros have their met4 ring bars running east to west, parallel
to met5, so a regular met5 pitch lands no via4 on them. A macro grid therefore
places a 1.6 um met5 strap, found by query, on each ring bar of every macro
and runs it over the whole core, and via4 joins it to the met4 straps in the
channels and gaps. A regular strap that would come within the met5 spacing of
a bar strap is drawn 1.6 um wide, or left out where even that is too close,
and so is a regular strap at the north core edge that has no room for the
full width.

Two 3.2 um straps cross with four via4 cuts, and a met4 strap crosses a bar
strap with two. The kit allows an average of 2.49 mA in each via4 cut. A bar
strap feeds the macros of its row through the few met4 straps in the channels
and gaps. In the IR check of the r06 placement with this grid (commit
52ffa43), such a crossing carried up to 2.8 mA at the workload's power, about
1.4 mA in each of its two cuts. The vias from the met1 rails up to met4
keep four columns of cuts, the footprint that a 1.6 um strap gives them, so
the wider met4 straps take no more met2 and met3 tracks under them.

12.2 IR drop
------------

Static IR drop must stay within 3% of the supply on each rail, with 5 mW taken
for each SRAM and all ten active. The check runs at the typical corner. In a
hierarchy the limit is shared between the levels, because their drops add.
The chip top joins the met5 straps only at their west and east ends, so the
drop along the straps falls in the block's share, and the block's sign-off
check feeds each strap at those two ends and nowhere else. The shares and the
figures behind them are given below.

+----------------------------------------------------------------+------------------------------------+
| Item                                                           | Value                              |
+================================================================+====================================+
| limit on each rail, the specification's                        | 3% of the supply, 54 mV at 1.80 V  |
+----------------------------------------------------------------+------------------------------------+
| share of the block, from the strap ends to every cell and      | 1.5%, 27 mV                        |
| macro supply pin                                               |                                    |
+----------------------------------------------------------------+------------------------------------+
| share of the chip top, up to the strap ends                    | 1.5%, 27 mV                        |
+----------------------------------------------------------------+------------------------------------+
| power on the workload, release run r05, 5 mW for each SRAM     | 142.3 mW, 79 mA                    |
| included                                                       |                                    |
+----------------------------------------------------------------+------------------------------------+
| resistance of the 47 straps of one net in parallel, 42 or 44   | about 1.1 ohm                      |
| of 3.2 um and the rest of 1.6 um, over 5,631 um                |                                    |
+----------------------------------------------------------------+------------------------------------+
| drop along the straps from both ends to the middle, current    | about 11 mV, 0.6%                  |
| spread evenly (estimate)                                       |                                    |
+----------------------------------------------------------------+------------------------------------+

The estimate takes 0.0285 ohm per square of met5, so a 3.2 um strap over the
core has 50 ohm, and a current spread evenly and fed from both ends drops
I x R / 8 in the middle. The rest of the block's share covers the local drop.
In r05 about 92 mW of the power was in the SRAM row. It reaches each macro's
ring through its two bar straps and the met4 straps in the channels, which
adds about 6 mV at the middle banks (estimate). The measured figures are
given below.

+------------------------------------------------+---------------------------+---------------------------+
| Run, layout and grid                           | ``VPWR``                  | ``VGND``                  |
+================================================+===========================+===========================+
| r06 layout, 1.6 um straps on met4 and met5     | 1.57%, 28.2 mV            | 1.52%, 27.4 mV            |
+------------------------------------------------+---------------------------+---------------------------+
| r06 placement with the grid above, trial at    | 0.97%, 17.4 mV            | 0.96%, 17.4 mV            |
| commit 52ffa43                                 |                           |                           |
+------------------------------------------------+---------------------------+---------------------------+
| r09, release 1.0, the grid above               | 0.96%, 17.2 mV            | 1.00%, 18.0 mV            |
+------------------------------------------------+---------------------------+---------------------------+

All three come from the sign-off IR check, fed at the strap ends. The two r06
rows were checked at commit 52ffa43 on 144.4 mW of workload power, the figure
of r07 on the same layout, and the r09 row on the 152.5 mW of r09. In r09 the
worst drop lies at the bank 1 and bank 2 macros, in the middle of the row.
With 1.6 um straps the 47 straps of a net have 2.1 ohm in parallel, and the
drop along them alone is about 21 mV (estimate), which left too little of the
share for the local drop. In the r06 check three single via4 cuts at the bar
straps also carried 2.51 to 2.59 mA, over the kit's limit.

13. Test
========

Every flop is a muxed-D scan flop. The eight chains keep to one clock domain
each, so no lockup latches are needed, and they are stitched by location after
global placement. The chains are assigned as below.

+----------+--------------+----------------------------------------------------+
| Chains   | Clock        | Flops                                              |
+==========+==============+====================================================+
| 0 to 5   | ``core_clk`` | the core domain, cut by flop count                 |
+----------+--------------+----------------------------------------------------+
| 6        | ``link_clk`` | the link domain                                    |
+----------+--------------+----------------------------------------------------+
| 7        | ``pclk``     | the APB domain                                     |
+----------+--------------+----------------------------------------------------+

Chains of one domain are cut by flop count, so that their lengths differ by at
most two flops. The margin is two because the two stages of a synchronizer
stay together on one chain. No chain ends on the first stage of a
synchronizer. Each ``scan_out`` is gated by ``scan_en``, so it is 0 in
functional mode instead of showing the state of a flop that no reset clears.

Clock gates are ``sky130_fd_sc_hd__sdlclkp`` cells behind ``irx_clock_gate``
with their test enable on ``scan_en``. With ``test_mode`` at 1 each reset
synchronizer passes its reset pin straight through. ``scan_en`` gets its own
buffer tree. The macros are not on the chains and have no built-in self-test,
and their contents are undefined after a shift.

The project's own checks cover the chains. A scan shift simulation of the
placed netlist (``make scan-shift``) shifts a pattern through every chain end
to end. Four-state simulations of the RTL and of the placed netlist find no
control output unknown after reset, ``scan_out`` included. The floorplan
check follows each chain through its ``scan_out`` gate and holds the chains of
one domain to two flops of one another.

14. Timing budgets
==================

Setup is checked at ss, 1.60 V, 100 C with the derates below, and hold at ss
and ff. The derates stand in the signed-off constraints themselves, so the
sign-off setup check at ss is the aged check, and a project script checks that
they are present there. The late cell derate is the 5% on-chip variation times
the 8% aging derate. On the SRAMs the 10% typical-view derate replaces the 5%.
The same constraints serve every corner, so the hold check at ff also carries
the late derate on its capture clock, which only adds margin.

+--------------+----------------------+----------------------+--------+
| Derate       | Cells                | SRAM macros          | Nets   |
+==============+======================+======================+========+
| late, setup  | 1.05 x 1.08 = 1.134  | 1.10 x 1.08 = 1.188  | 1.05   |
+--------------+----------------------+----------------------+--------+
| early        | 0.95                 | 0.95                 | 0.95   |
+--------------+----------------------+----------------------+--------+

Data transitions stay under 1.0 ns, clock transitions under 0.5 ns and fanout
at 16 or less. The main internal paths are budgeted below against the core
period less its setup uncertainty. The estimate column holds planning
estimates made before the first placement. No run recorded these paths one by
one, and the worst setup slack at ss of r09, +0.332 ns, covers them all.

+--------------------------------------+-------------+---------------+------------------------------------+
| Path                                 | Budget (ns) | Estimate (ns) | Basis of the estimate              |
+======================================+=============+===============+====================================+
| SRAM read, falling edge to the       |        5.85 | 0.63 and a    | typical-only SRAM Liberty with the |
| capture flop                         |             | short wire    | 1.188 derate                       |
+--------------------------------------+-------------+---------------+------------------------------------+
| ordering lookup, lookup register to  |       12.10 | about 5       | about 14 gate levels at 0.35 ns    |
| hold and mask                        |             |               |                                    |
+--------------------------------------+-------------+---------------+------------------------------------+
| bank request bus, dispatch to bank   |       12.10 | about 3.9     | repeated wire at about 1 ns a mm   |
| 3, about 3.9 mm                      |             |               |                                    |
+--------------------------------------+-------------+---------------+------------------------------------+
| return bus, bank 3 to the response   |       12.10 | about 5.2     | repeated wire at about 1 ns a mm   |
| builder, about 5.2 mm                |             |               |                                    |
+--------------------------------------+-------------+---------------+------------------------------------+
| fabric bus, east end to bank 0,      |       12.10 | about 3.6     | repeated wire at about 1 ns a mm   |
| about 3.6 mm                         |             |               |                                    |
+--------------------------------------+-------------+---------------+------------------------------------+

Crossings keep the bound of section 2.3. No multicycle path is planned inside
a clock. The port budgets are given in the integration notes, section 6.

15. Known risks
===============

The planned responses to the known risks are listed below.

+------------------------------------------------+----------------------------------------------------+
| Risk                                           | Response                                           |
+================================================+====================================================+
| Bank buses and the fabric port cross           | Registers at both ends of every bus, buffering     |
| millimetres under the 1.0 ns transition limit, | planned at placement, trunks held to met3 and      |
| beside the clock trunks on met3 and met4.      | met4, channel mouths planned at about 150 wires    |
|                                                | (234 to 255 nets in r09, section 10.3).            |
+------------------------------------------------+----------------------------------------------------+
| Read data arrives half a cycle before capture, | Capture flop beside the pins in the channel with   |
| and the SRAM timing is typical only.           | no logic between, 1.188 derate on the macros,      |
|                                                | figures kept as estimates.                         |
+------------------------------------------------+----------------------------------------------------+
| One-cycle ordering lookup behind a 16-way      | Stored bounds, four copies of the lookup register, |
| fanout.                                        | one registered hold and one registered mask.       |
+------------------------------------------------+----------------------------------------------------+
| NREAD within 11 core cycles.                   | The 10-cycle path of section 3.2, with the return  |
|                                                | buffer bypassed for the expected doubleword. The   |
|                                                | latency check measured 9 cycles in r09.            |
+------------------------------------------------+----------------------------------------------------+
| A bank held beyond the egress lead by older    | Start rule of 8 beats or the whole packet and all  |
| write doublewords and fabric traffic leaves a  | 16 credits usable (section 4.1), turns between     |
| gap in a response.                             | reads and writes at a bank. The case with fabric   |
|                                                | traffic is a limit at the interface (held_bank).   |
+------------------------------------------------+----------------------------------------------------+
| Core-clock insertion delay against 3.5 ns, on  | Six levels from the centre and the skew round      |
| a 5.6 mm strip.                                | (section 11), 2.70 to 3.23 ns at ss in r20, with   |
|                                                | 0.524 ns of skew and 0.424 ns of clock slew.       |
+------------------------------------------------+----------------------------------------------------+
| Every macro has used port 1 pins on its north  | A corridor of 22.00 um over the whole row, and a   |
| face.                                          | floorplan check that fails a used pin face closer  |
|                                                | than 20 um to the die edge.                        |
+------------------------------------------------+----------------------------------------------------+
| Instance count far above the planned 36,000,   | Tracker depth set to 16, the allowed setting       |
| with 60,901 at the first placement of r01      | nearest the plan (section 1), and a size ceiling   |
| (tracker depth 32).                            | of 72,000 cells in the limits.                     |
+------------------------------------------------+----------------------------------------------------+
| IR drop in the middle of a 5.5 mm strip fed    | 3.2 um straps on met4 and met5 over the whole      |
| from its short edges.                          | length, a share of 1.5% for each level, and the    |
|                                                | sign-off analysis fed at the strap ends.           |
+------------------------------------------------+----------------------------------------------------+

16. Revision B
==============

Revision B adds write protection to the inbound windows of release 1.3
(commit 3eb09a1), so that the payload software can keep a region of the
shared buffer, such as its code and tables, safe from remote writes. It is
made as an ECO on release 1.3's layout after the ECO round. The RTL,
testbench, reference model, SRAM models, constraints and design file of
release 1.3 are locked, and every flow script of release 1.3 stays as it is,
so that the flow still rebuilds release 1.3 exactly. The RTL and testbench
changes are patches in ``eco/``, which the build applies to a copy under
``build/irx_wp/src``. Revision B has its own sign-off configuration
``irx_wp`` with the limits of release 1.3 (section 16.6). Release 1.5 repairs
three defects of release 1.4 in the same ECO (section 16.8).

16.1 Change
-----------

What revision B changes at the registers and in the error codes is given in
the Lisnaskea-IRX interface specification, sections 3.5 (Errors), 5.3
(Windows), 7.3 (Window changes) and 9.1 (Changes from revision A). All of its
logic lies in ``irx_window``. Each window gets a ``WP`` register behind its
existing register clock gate, the selected window's ``WP`` is gathered like
its end match, a request that can write the buffer is recognized by its
type, code 6 joins the cause selection ahead of the translated request
register, and bit 30 and the new ``ID`` join the register read multiplexer.
A rejected request never enters the tracker, so the ordering protocol and
its models (section 6) are unchanged.

The register inputs whose data the change alters are listed below.

+------------------------------------------+------------------------------------------------+
| Register                                 | Change                                         |
+==========================================+================================================+
| ``window.stage_error[1]``, ``[2]``       | error code of the translated request, code 6   |
+------------------------------------------+------------------------------------------------+
| ``window.answer_data[0]``, ``[1]``       | register read data, ``ID`` of revision B       |
+------------------------------------------+------------------------------------------------+
| ``window.answer_data[30]``               | register read data, ``WP`` of ``WIN_CTRL``     |
+------------------------------------------+------------------------------------------------+
| ``window.window[n].protect``             | 16 new registers, the ``WP`` bits              |
+------------------------------------------+------------------------------------------------+

16.2 ECO stage
--------------

The ECO stage starts from release 1.3's database after the ECO round and
from that layout's parasitics, extracted at ss, tt and ff as the checks
extract them. It is deterministic at a fixed thread count and is run again
only when the content of its inputs changes. Its steps are listed below.

1. The patched copy is synthesized with the frozen synthesis script into
   ``build/irx_wp/1_synth.v``.
2. The cone script finds the register, macro and port inputs whose data
   changes. The error code and register read data registers
   (``window.stage_error``, ``window.answer_data``) are compared exactly by
   a solver (z3), because a changed term such as one register address may
   never show in simulation. Every other input is compared by simulation of
   4,096 random patterns on every register, port and macro output, and every
   other bit of a register group in which simulation shows a change is
   compared exactly, because a change behind one entry's decoded enable may
   not show in simulation. A change outside the listed registers and units,
   or a register of release 1.3 that the patched netlist lacks and that is
   not listed as removed, stops the stage. Nets that the repairs drive anew
   are simulated and proved with their patched functions (section 16.8).
3. Each changed cone is copied from the patched netlist back to cut points.
   A cut point is a register, port or macro output, or a net of the release
   1.3 layout that the solver proves equal to the patched net. A net proved
   opposite is taken through a new inverter. Candidate nets are those with
   the same simulated values, at most six for each net and polarity, and
   they are proved one at a time. Each proof is bounded by the solver's
   resource count (2,000,000,000 units, about 50 times the most that a
   decided proof of the plan used), not by time, and its input is written in
   a fixed order, so the plan is the same on every run and load. A proof
   left undecided at that bound counts as a difference; a proof still
   running after an hour stops the stage.
4. Fill is removed. Each patch cell is placed at the mean of its
   connections, taking the nearest copy of each cut net. Each new register
   joins a copy of its window's clock gate whose registers lie within 60 um
   of the nearest copy's registers, taking among those the copy whose clock
   pins have the least slew on the start layout (section 16.5). It sits
   among that copy's registers and takes the scan enable of the nearest scan
   flop. Gates of the old cones that drive nothing are removed.
5. The new flops are stitched into the scan chains (section 16.4).
6. Every start cell is locked and set dont_touch, and so is every net that
   joins no patch cell and was not rewired by the chain rebalance, so only
   the patch, the rebalanced scan nets and new buffers are placed, sized and
   legalized. Design, setup and hold repair run inside the incremental
   global route, against both sign-off modes at every corner, with the
   margins of section 16.5.
7. The nets whose pins changed are routed again, with all 373 trunk nets
   held as fixed special wiring, and so are the untouched clock nets and
   nets into a macro pin, except those over cells that the step
   released. Antenna repair and its route follow, the trunks are released,
   and the routed layout is written before fill (``8_wp_route``).
8. The routes of ``8_wp_route`` are extracted at ss, tt and ff as the checks
   extract them. A repair round (``flow/eco_wp_fix.tcl``) times that layout
   on those parasitics in both sign-off modes and repairs slew,
   capacitance, setup and hold on the patch's combinational cells alone,
   with the margins of section 16.5. Every other cell, the 16 new
   registers included, is locked and dont_touch, and so is every net that
   joins no patch cell, except start nets over the slew or capacitance
   limit, which repair may buffer. The nets whose pins or cells changed are
   routed again with the trunks, clock nets and macro-pin nets held as in
   step 7.
9. The router may reroute untouched nets around the new wires, so the
   round's routes are extracted again and another round follows, until a
   round finds no pin over the slew or capacitance limit and no scene that
   misses setup or hold, or until the sixth round. That round places fill
   and writes the layout (``8_wp``).

A comparison of every trunk net's wiring with release 1.3 follows the stage
and fails on any trunk net that changed, went missing or was added. It was
seen to fail on one wire end moved by 0.01 um.

Cut points are matched by function. A first attempt matched the structure
of the frozen RTL's synthesis against that of the patched RTL and found
8,969 changed sinks, because synthesis restructured the whole block around
the change. Matching by function finds the 5 changed sinks of section 16.1.

16.3 Size of the patch
----------------------

The size of the patch comes from the plan of trial r21, which every later
trial kept unchanged except r27, whose solver comparison timed out (section
16.2, step 3). Its figures are given below.

+------------------------------------------------+------------------------------------------+
| Figure                                         | r21 to r26, r28 to r30                   |
+================================================+==========================================+
| changed sinks                                  | 5                                        |
+------------------------------------------------+------------------------------------------+
| new registers                                  | 16                                       |
+------------------------------------------------+------------------------------------------+
| cells copied from the patched netlist          | 199, of them 30 inverters for opposite   |
|                                                | cut nets                                 |
+------------------------------------------------+------------------------------------------+
| cut points at registers and macros             | 82                                       |
+------------------------------------------------+------------------------------------------+
| cut points at nets proved equal                | 177                                      |
+------------------------------------------------+------------------------------------------+
| cut points at nets proved opposite             | 30                                       |
+------------------------------------------------+------------------------------------------+
| candidates refuted                             | 36                                       |
+------------------------------------------------+------------------------------------------+
| solver comparisons                             | 310                                      |
+------------------------------------------------+------------------------------------------+

Without the opposite matches the copy held 490 cells, the window compare
logic in full, and a copy of whole cones back to the registers was estimated
at about 1,700 cells (Lisnaskea-IRX design review, section 8, E2). The cone
of ``window.stage_error[1]`` and ``[2]`` (114 cells, shared by both bits) still
reaches the window base registers and the request's last address, because
synthesis merged the window selection with the end match, so no net of the
layout carries the selection alone.

The layout of r29, which is revision B's, removed the 27 gates of the old
cones and added 377 cells: the 199 copied cells, 16 registers, 86 repair
buffers and 32 buffers on the rebalanced scan wires of the first ECO step
(333 cells, 695 nets released for routing), and 43 buffers of the repair
round on the extracted routes (52 cells new or changed, 101 nets routed
again). It moved no start cell.

16.4 Scan chains
----------------

The 16 ``WP`` flops are scan flops like the rest. They join chain 0, the
westmost ``core_clk`` chain, each in front of the nearest window unit flop
of that chain. Each core chain then hands its surplus from its east end to
the front of the next chain, 14, 11, 8, 5 and 3 flops from chains 0 to 4.
The path from a chain's last flop to its output gate starts on the flop's
output net, which also drives logic, and continues through buffers that
lead only to the gate. The first of those buffers is moved to the new last
flop, so that no buffer that drives logic changes (r21 moved one, and
changed ``bank_unit[0].unit.access_compare[8]``). A new wire longer than
150 um gets a row of new buffers, because repair can't buffer between start
cells (r22 left 9.6 ns of slew on such wires). The 8 chains are kept, and
their lengths are listed below. In release 1.5 the 66 removed flops leave
chains 1 and 2 first, and the rebalance hands 25 and 18 flops on from
chains 0 and 1 and takes 25, 17 and 8 flops from the fronts of chains 3, 4
and 5.

+--------+----------------+--------------+--------------+--------------+
| Chain  | Clock          | Release 1.3  | Release 1.4  | Release 1.5  |
+========+================+==============+==============+==============+
|      0 | ``core_clk``   |        2,043 |        2,045 |        2,034 |
+--------+----------------+--------------+--------------+--------------+
|      1 | ``core_clk``   |        2,042 |        2,045 |        2,034 |
+--------+----------------+--------------+--------------+--------------+
|      2 | ``core_clk``   |        2,043 |        2,046 |        2,035 |
+--------+----------------+--------------+--------------+--------------+
|      3 | ``core_clk``   |        2,042 |        2,045 |        2,034 |
+--------+----------------+--------------+--------------+--------------+
|      4 | ``core_clk``   |        2,043 |        2,045 |        2,034 |
+--------+----------------+--------------+--------------+--------------+
|      5 | ``core_clk``   |        2,042 |        2,045 |        2,034 |
+--------+----------------+--------------+--------------+--------------+
|      6 | ``link_clk``   |        1,303 |        1,303 |        1,303 |
+--------+----------------+--------------+--------------+--------------+
|      7 | ``pclk``       |           91 |           91 |           91 |
+--------+----------------+--------------+--------------+--------------+

The core chains differ by at most one flop, within the rule of two of
section 13. The floorplan and chain check passed on the layout of r22 (53
passed, 0 failed). That check reads placed layouts, so it ran on a copy of
the DEF without signal wiring.

16.5 Repair margins
-------------------

Trial r21 repaired the patch with the flow's margins, 10% on slew and
capacitance and none on setup, on global-route estimates. Its sign-off run
then found the misses below on the extracted routes.

+------------------------+--------------------------------+------------------------------------+
| Check                  | r21                            | Cause                              |
+========================+================================+====================================+
| data slew              | 22 pins, up to 1.375 ns        | a weak start gate drove a new load |
|                        |                                | about 90 um away through a detour  |
+------------------------+--------------------------------+------------------------------------+
| setup at ss            | -0.420 ns, 4 endpoints         | ``decode.stage_first[30]`` to      |
|                        |                                | ``window.stage_error[2]``          |
+------------------------+--------------------------------+------------------------------------+
| clock pin slew at tt   | 396.87 ps at                   | new flop far from its clock gate   |
|                        | ``window.window[13].protect``, | copy                               |
|                        | 25 pins over 150 ps            |                                    |
+------------------------+--------------------------------+------------------------------------+

The patch's wires cross a crowded region, where the routes run longer than
their estimates. The worst slew of r21 lay 38% over the 1.0 ns limit, so the
patch is repaired with a slew and capacitance margin of 40%, and for the same
reason with a setup margin of 0.3 ns. Hold keeps the ECO round's margin of
0 ns. Each new register sits among the registers of its clock gate copy,
which brought the clock pin slew from 396.87 ps to 164.5 ps. Start cells and
the nets that join no patch cell are dont_touch during repair, so the wider
margins act on the patch alone.

These margins are not enough everywhere. The sign-off run of r23 met setup
at ss by +0.021 ns on a path of the patch, but left one net of the patch at
1.226 ns of slew (a 62 um net routed over about 150 um) and three clock pins
at 164.5 ps at tt on a weak clock gate copy with one more sink. Twice the
kit's wire values on the estimates (r24) misled setup repair into giving up
(-0.682 ns at sign-off), and a bound on wire length (r25) reached the start
nets and added 591 buffers, so both were rejected
(``runs/r24_eco_repair_trials.rst``).

Two changes close these misses (r28, r29). First, a new register no longer
takes the nearest copy of its clock gate, but the copy with the least clock
pin slew among those whose registers lie within 60 um of the nearest's; for
window 13 this is ``gate_cell_copy_8`` (0.1515 ns at ss before the new
sink) in place of the ``sdlclkp_1`` copy 10 (0.1864 ns). Second, the
routed patch is extracted and repaired once more on those parasitics, with
a slew and capacitance margin of 20%, a setup margin of 0.1 ns and the hold
margin of 0 ns, since the wires are now known except for the few that the
round changes. In r29 the extracted routes gave -0.113 ns of setup at ss
(``window.stage_error[2]``); the round added 2 buffers for slew and 41 for
setup and resized 4 cells, which read +0.111 ns on its estimates, and the
sign-off command measured +0.0998 ns on the final routes, no data slew over
the limit and 136.43 ps as the worst clock pin slew at tt.

For release 1.5 the repair rounds keep a slew and capacitance margin of 40%
as well, because a patch buffer's net of trial r31 H rose from under 0.8 ns
of slew on its estimates to 1.264 ns routed. The rounds repeat on each
round's extracted routes (section 16.2, step 9), since the router moves
untouched start nets while it routes the changed ones.

16.6 Sign-off goals
-------------------

The sign-off configuration ``irx_wp`` includes the locked limits of release
1.3 and points at the patched RTL and testbench and at the netlist, DEF and
GDS of the ECO stage. Its frozen table starts from release 1.3's final
layout and keeps the ports, pins, pin order, outline, placement and clock
tree. Only what those items flag is excepted, each with its reason. These
are the removed start cells and the 16 new clock sinks. Every own check of
release 1.3 runs on the layout of revision B as well, together with the
equivalence of the ECO netlist with the patched RTL and the trunk wiring
comparison of section 16.2. The goals of ``irx_wp`` are derived from
release 1.5's trial r31 D, checked by the sign-off command's frozen and goal
checks, and listed below with the figures of the release run.

+------------------------------+----------------+----------+----------+
| Goal                         | Limit          | r31 D    | r34      |
+==============================+================+==========+==========+
| cells added                  |          2,600 |    2,307 |    2,287 |
+------------------------------+----------------+----------+----------+
| cells removed                |            980 |      890 |      890 |
+------------------------------+----------------+----------+----------+
| start cells moved            |              0 |        0 |        0 |
+------------------------------+----------------+----------+----------+
| nets rerouted                |         10,700 |    9,693 |    9,714 |
+------------------------------+----------------+----------+----------+

Each limit is a maximum, about 10% above r31 D, so that a small change of
repair passes while a patch that grows towards whole cones of the rate
repair (2,924 cells copied in trial r31 A) fails. The removed cells are the
66 registers of the response builder's output register, the gates of the
old cones and the buffers of scan paths that the chain repair bypasses. The
frozen check counts every net whose wiring changed as rerouted, the
neighbours that the router moved included, so that goal lies well above the
nets that the steps release. No start cell may move, because start cells
are locked through legalization.

16.7 Verification
-----------------

The testbench of revision B is release 1.3's with the bench patch applied.
Its reference model judges ``WP`` and code 6, and the ``windows``,
``errors`` and ``window_resets`` runs add every request type through a
protected and an unprotected window, code ranking, overlapping and aliasing
windows, ``WP`` changes in traffic, resets during a ``WP`` write and
``ERROR_COUNT`` saturation. The design, bench, coverage and mutant checks
of ``irx_wp`` gave the results below.

+----------------------------+----------------------------------------------------------+
| Check                      | Result                                                   |
+============================+==========================================================+
| design                     | 14 of 14 items                                           |
+----------------------------+----------------------------------------------------------+
| bench                      | 12 runs, BENCH PASS                                      |
+----------------------------+----------------------------------------------------------+
| coverage                   | 100% of lines (995 of 995) and branches (496 of 496)     |
+----------------------------+----------------------------------------------------------+
| mutants                    | 30 of 30 caught, and 20 of 20 in control logic           |
+----------------------------+----------------------------------------------------------+
| bench on release 1.3's RTL | every run fails, on ``ID`` in all of them and on         |
|                            | behaviour in ``windows``, ``errors`` and                 |
|                            | ``window_resets``                                        |
+----------------------------+----------------------------------------------------------+

16.8 Repairs of release 1.5
---------------------------

Release 1.5 repairs three defects of release 1.4 (interface specification,
section 9.2) in the same ECO on release 1.3's layout. The RTL changes are a
second patch in ``eco/``, applied after the write protection, and the bench
changes a second bench patch. They are listed below.

+--------------------------+------------------------------------------+--------------------------------------------+
| Repair                   | RTL                                      | Layout                                     |
+==========================+==========================================+============================================+
| link reset after a       | the decoder tells the payload unit of a  | new cones of ``payload.tail``,             |
| packet's last beat       | drop only for a valid, incomplete stage  | ``payload.space_flag`` and                 |
|                          | (section 2.2)                            | ``payload.operand_filled``                 |
+--------------------------+------------------------------------------+--------------------------------------------+
| response-stream rate     | early credit check (section 4.1) and no  | the 66 flops of the builder's output       |
|                          | output register in the response builder  | register removed, 69 nets redriven         |
+--------------------------+------------------------------------------+--------------------------------------------+
| APB read data at a core  | ``apb.response_data`` and                | ``RESET_B`` of the 33 flops tied to 1 by   |
| reset                    | ``apb.response_error`` without reset     | 3 tie cells                                |
|                          | (section 2.3)                            |                                            |
+--------------------------+------------------------------------------+--------------------------------------------+

The rate repair changes when the dispatch issues and when a beat is
written, so the data of about 2,000 register inputs of the FIFO storage,
dispatch, bank requests and return buffer change. A copy of those cones
(2,924 cells, 9,121 nets routed again) overflowed the incremental global
route by 19,991 tracks near the response builder, and detailed routing did
not converge. The ECO therefore drives the changed nets anew instead of the
logic behind them. The patched RTL keeps the builder's beat, valid and last
and the three credit checks as named nets. The cone script simulates and
proves the layout with the 64 data, valid and last nets of the removed
register, and the three credit flag nets as the dispatch and status logic
read them, each taking the patched function, so the storage, dispatch and
return buffer compare unchanged. Only the new drivers of these 69 nets are
copied, and a flag register keeps its output and scan load on a net of its
own. The steps of section 16.2 gain the following.

- A register of the patched netlist whose name differs only in its type
  suffix is the layout's register, and a reset pin that its type lacks is
  tied off.
- Registers listed as removed leave their chains first: the flop after a
  run of removed flops takes the run's scan input. They then go with their
  old cones, and the chain rebalance can also take flops from the front of
  the next chain.
- A cut net that reaches patch loads more than 100 um from its start-cell
  driver gets a new buffer beside that driver, because repair can't size a
  start cell. Without it a ``nor3_1`` drove 0.226 pF at 10.4 ns of slew.
- The nets behind a redriven net now carry later signals through start
  cells, so repair may buffer them in both repair steps.
- A net of a macro pin's driver chain (one that drives a macro input, or
  drives a cell that does) is taken for a cut net only where every copy of
  that net is one, and then through a buffer beside its driver, held or
  not. Taken directly, one such net raised the slew at an SRAM address pin
  from 0.0234 to 0.04213 ns at tt (``runs/r32_repair_rounds.rst``).
- A clock net whose sinks were all removed registers is removed, and its
  driver, a leaf buffer of the frozen clock tree, keeps its output open.
  This is ``clock_leaf_536``, whose 2 sinks were flops of the removed
  output register.

The release run r34 gave the figures below.

+------------------------------------------------+------------+
| Figure                                         | r34        |
+================================================+============+
| changed sinks                                  | 16         |
+------------------------------------------------+------------+
| nets redriven, 5 of them from existing nets    | 69         |
+------------------------------------------------+------------+
| cells copied from the patched netlist          | 958        |
+------------------------------------------------+------------+
| buffers beside start-cell drivers              | 518        |
+------------------------------------------------+------------+
| start cells removed                            | 890        |
+------------------------------------------------+------------+
| cells new or resized, first step               | 1,748      |
+------------------------------------------------+------------+
| nets routed again, first step                  | 3,279      |
+------------------------------------------------+------------+
| nets routed again, repair rounds 1 to 3        | 1,614, 93  |
|                                                | and 28     |
+------------------------------------------------+------------+
| repair rounds until one found nothing          | 4          |
+------------------------------------------------+------------+

The core chains hold 2,034 and 2,035 flops after the rebalance (section
16.4), and the link and APB chains keep 1,303 and 91.

The bench patch of release 1.5 adds link resets 1 ns to 80 ns after the
last beat of NWRITE_R, SWRITE, swap, compare-and-swap and test-and-swap
packets to the ``resets`` run, before, at and after their window verdict
and behind a full held-request queue, and requires every later request to
be answered with the right data. The ``workload`` run ends with back-to-back
NREADs of 16 to 256 bytes and fails unless the response stream carries a
beat in every link cycle while responses wait. Both fail on the RTL of
release 1.4, the first by a hang and the second at 0.843 of the link cycles
for 64-byte reads. The ``held_bank`` run releases its bank over 10 phases of
the link clock, because with the shorter credit loop the gap past the lead
shows only at some phases.
