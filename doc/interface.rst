.. ============================================================================
.. interface.rst  Ports, packets, registers and ordering of irx
.. ============================================================================

=====================================
Lisnaskea-IRX interface specification
=====================================

1. Overview
===========

The ``irx`` block executes serial RapidIO inbound logical-layer requests on a
16 KB shared buffer. Requests arrive on a 64-bit AXI4-Stream slave port in the
link clock domain and responses leave on a 64-bit AXI4-Stream master port in the
same domain. The DSP fabric reaches the same buffer through a 64-bit
valid/ready port in the core clock domain. An APB slave gives access to the 16
inbound address windows and to status registers.

This document gives everything that is seen at the ports and registers of
revision B, which adds write protection to the windows (section 9). The
internal structure is described in the design specification.

2. Ports
========

2.1 Port list
-------------

The ports are listed below by interface. Directions are seen from the block.

+--------------------------+-----+-------+-----------+---------------------------------------------+
| Port                     | Dir | Width | Clock     | Function                                    |
+==========================+=====+=======+===========+=============================================+
| ``core_clk``             | in  | 1     |           | core clock, 80 MHz                          |
+--------------------------+-----+-------+-----------+---------------------------------------------+
| ``core_rst_n``           | in  | 1     | async     | core reset, active low                      |
+--------------------------+-----+-------+-----------+---------------------------------------------+
| ``link_clk``             | in  | 1     |           | link clock, 62.5 MHz                        |
+--------------------------+-----+-------+-----------+---------------------------------------------+
| ``link_rst_n``           | in  | 1     | async     | link reset, active low                      |
+--------------------------+-----+-------+-----------+---------------------------------------------+
| ``pclk``                 | in  | 1     |           | APB clock, 25 MHz                           |
+--------------------------+-----+-------+-----------+---------------------------------------------+
| ``presetn``              | in  | 1     | async     | APB reset, active low                       |
+--------------------------+-----+-------+-----------+---------------------------------------------+
| ``s_axis_req_tdata``     | in  | 64    | link_clk  | request beat                                |
+--------------------------+-----+-------+-----------+---------------------------------------------+
| ``s_axis_req_tkeep``     | in  | 8     | link_clk  | byte enables, 8'hFF on every request beat   |
+--------------------------+-----+-------+-----------+---------------------------------------------+
| ``s_axis_req_tlast``     | in  | 1     | link_clk  | last beat of a packet                       |
+--------------------------+-----+-------+-----------+---------------------------------------------+
| ``s_axis_req_tvalid``    | in  | 1     | link_clk  | beat valid                                  |
+--------------------------+-----+-------+-----------+---------------------------------------------+
| ``s_axis_req_tready``    | out | 1     | link_clk  | beat accepted                               |
+--------------------------+-----+-------+-----------+---------------------------------------------+
| ``m_axis_rsp_tdata``     | out | 64    | link_clk  | response beat                               |
+--------------------------+-----+-------+-----------+---------------------------------------------+
| ``m_axis_rsp_tkeep``     | out | 8     | link_clk  | 8'hFF, or 8'h00 on a closing beat           |
+--------------------------+-----+-------+-----------+---------------------------------------------+
| ``m_axis_rsp_tlast``     | out | 1     | link_clk  | last beat of a packet                       |
+--------------------------+-----+-------+-----------+---------------------------------------------+
| ``m_axis_rsp_tvalid``    | out | 1     | link_clk  | beat valid                                  |
+--------------------------+-----+-------+-----------+---------------------------------------------+
| ``m_axis_rsp_tready``    | in  | 1     | link_clk  | beat taken                                  |
+--------------------------+-----+-------+-----------+---------------------------------------------+
| ``fab_req_valid``        | in  | 1     | core_clk  | fabric request valid                        |
+--------------------------+-----+-------+-----------+---------------------------------------------+
| ``fab_req_ready``        | out | 1     | core_clk  | fabric request accepted                     |
+--------------------------+-----+-------+-----------+---------------------------------------------+
| ``fab_req_write``        | in  | 1     | core_clk  | 1 for a write, 0 for a read                 |
+--------------------------+-----+-------+-----------+---------------------------------------------+
| ``fab_req_addr``         | in  | 11    | core_clk  | doubleword index into the buffer            |
+--------------------------+-----+-------+-----------+---------------------------------------------+
| ``fab_req_wdata``        | in  | 64    | core_clk  | write data                                  |
+--------------------------+-----+-------+-----------+---------------------------------------------+
| ``fab_req_wstrb``        | in  | 8     | core_clk  | write byte strobes                          |
+--------------------------+-----+-------+-----------+---------------------------------------------+
| ``fab_rsp_valid``        | out | 1     | core_clk  | read data valid                             |
+--------------------------+-----+-------+-----------+---------------------------------------------+
| ``fab_rsp_ready``        | in  | 1     | core_clk  | read data taken                             |
+--------------------------+-----+-------+-----------+---------------------------------------------+
| ``fab_rsp_rdata``        | out | 64    | core_clk  | read data                                   |
+--------------------------+-----+-------+-----------+---------------------------------------------+
| ``apb_psel``             | in  | 1     | pclk      | APB select                                  |
+--------------------------+-----+-------+-----------+---------------------------------------------+
| ``apb_penable``          | in  | 1     | pclk      | APB enable                                  |
+--------------------------+-----+-------+-----------+---------------------------------------------+
| ``apb_pwrite``           | in  | 1     | pclk      | APB write                                   |
+--------------------------+-----+-------+-----------+---------------------------------------------+
| ``apb_paddr``            | in  | 12    | pclk      | APB byte address                            |
+--------------------------+-----+-------+-----------+---------------------------------------------+
| ``apb_pwdata``           | in  | 32    | pclk      | APB write data                              |
+--------------------------+-----+-------+-----------+---------------------------------------------+
| ``apb_prdata``           | out | 32    | pclk      | APB read data                               |
+--------------------------+-----+-------+-----------+---------------------------------------------+
| ``apb_pready``           | out | 1     | pclk      | APB ready                                   |
+--------------------------+-----+-------+-----------+---------------------------------------------+
| ``apb_pslverr``          | out | 1     | pclk      | APB error                                   |
+--------------------------+-----+-------+-----------+---------------------------------------------+
| ``scan_en``              | in  | 1     |           | scan shift enable, 0 in functional mode     |
+--------------------------+-----+-------+-----------+---------------------------------------------+
| ``test_mode``            | in  | 1     |           | test mode, 0 in functional mode             |
+--------------------------+-----+-------+-----------+---------------------------------------------+
| ``scan_in``              | in  | 8     |           | scan chain inputs                           |
+--------------------------+-----+-------+-----------+---------------------------------------------+
| ``scan_out``             | out | 8     |           | scan chain outputs, 0 before scan insertion |
+--------------------------+-----+-------+-----------+---------------------------------------------+

Each clock runs at its nominal frequency within the tolerance of its source,
and the figures of section 8 hold there.

2.2 Byte order
--------------

Every 64-bit word is little-endian. Byte ``k`` of a doubleword, at byte address
offset ``k``, is carried on bits ``[8k+7:8k]``. Strobe bit ``k`` of
``fab_req_wstrb`` enables that byte.

2.3 Stream handshakes
---------------------

Both streams follow AXI4-Stream. A beat is transferred in a cycle in which
``tvalid`` and ``tready`` are both 1. Once ``m_axis_rsp_tvalid`` is 1, the beat
and ``tvalid`` stay unchanged until the beat is taken, also across a core reset.
Request beats must carry ``tkeep`` of 8'hFF. The link side starts a response
packet only when the whole packet, or at least 8 of its beats, is across the
FIFO. It then leaves no gap inside the packet for lack of data, unless a core
reset cuts the packet, or unless one bank is held for longer than that lead by
a run of older write doublewords together with fabric traffic on the same bank.

3. Packets
==========

3.1 Request header
------------------

Every request starts with one header beat. Its fields are given below.

+---------+-----------+---------------------------------------------------------------+
| Bits    | Field     | Meaning                                                       |
+=========+===========+===============================================================+
| [63:56] | ``TID``   | transaction identifier, returned in the response              |
+---------+-----------+---------------------------------------------------------------+
| [55:52] | ``FTYPE`` | format type                                                   |
+---------+-----------+---------------------------------------------------------------+
| [51:48] | ``TTYPE`` | transaction type                                              |
+---------+-----------+---------------------------------------------------------------+
| [47]    |           | reserved, ignored                                             |
+---------+-----------+---------------------------------------------------------------+
| [46:45] | ``PRIO``  | priority, 0 to 3                                              |
+---------+-----------+---------------------------------------------------------------+
| [44]    | ``CRF``   | critical request flow, ignored                                |
+---------+-----------+---------------------------------------------------------------+
| [43:36] | ``SIZE``  | number of bytes minus one, so 0 is 1 byte and 255 is 256      |
+---------+-----------+---------------------------------------------------------------+
| [35:34] |           | reserved, ignored                                             |
+---------+-----------+---------------------------------------------------------------+
| [33:0]  | ``ADDR``  | RapidIO byte address                                          |
+---------+-----------+---------------------------------------------------------------+

The supported requests are listed below with their codes, which follow the
RapidIO Interconnect Specification, Part 1 (Input/Output Logical
Specification), sections on request and response packet formats. ``N`` is
``SIZE + 1``.

+-----------------------+-------+-------+---------+--------------------+----------+
| Request               | FTYPE | TTYPE | N       | Payload beats      | Response |
+=======================+=======+=======+=========+====================+==========+
| NREAD                 | 2     | 4     | see 3.2 | 0                  | data     |
+-----------------------+-------+-------+---------+--------------------+----------+
| atomic increment      | 2     | 12    | 8       | 0                  | data     |
+-----------------------+-------+-------+---------+--------------------+----------+
| atomic decrement      | 2     | 13    | 8       | 0                  | data     |
+-----------------------+-------+-------+---------+--------------------+----------+
| atomic set            | 2     | 14    | 8       | 0                  | data     |
+-----------------------+-------+-------+---------+--------------------+----------+
| atomic clear          | 2     | 15    | 8       | 0                  | data     |
+-----------------------+-------+-------+---------+--------------------+----------+
| NWRITE_R              | 5     | 5     | see 3.2 | ceil(N / 8)        | no data  |
+-----------------------+-------+-------+---------+--------------------+----------+
| atomic swap           | 5     | 12    | 8       | 1 (new value)      | data     |
+-----------------------+-------+-------+---------+--------------------+----------+
| atomic compare-swap   | 5     | 13    | 8       | 2 (compare, new)   | data     |
+-----------------------+-------+-------+---------+--------------------+----------+
| atomic test-and-swap  | 5     | 14    | 8       | 1 (new value)      | data     |
+-----------------------+-------+-------+---------+--------------------+----------+
| SWRITE                | 6     | any   | see 3.2 | N / 8              | none     |
+-----------------------+-------+-------+---------+--------------------+----------+

The header is the only beat of a packet without payload, so it carries
``tlast``. Otherwise ``tlast`` is on the last payload beat.

3.2 Lengths and alignment
-------------------------

NREAD and NWRITE_R accept two forms. A short access has ``N`` of 1, 2, 4 or 8,
``ADDR`` aligned to ``N``, and stays within one doubleword. A long access has
``N`` a multiple of 8 from 16 to 256 and ``ADDR[2:0]`` of 0. An SWRITE has
``N`` a multiple of 8 from 8 to 256 and ``ADDR[2:0]`` of 0. Atomics have ``N``
of 8 and ``ADDR[2:0]`` of 0, and work on one whole doubleword as a 64-bit
unsigned value.

Payload beat ``i`` of a write holds doubleword ``ADDR/8 + i``. In a short
NWRITE_R only the ``N`` bytes from lane ``ADDR[2:0]`` are written, and the other
lanes of the beat are ignored.

3.3 Atomic operations
---------------------

Every atomic reads the doubleword, writes the new value given below, and
returns the old value. The read and the write are one indivisible step of the
bank.

+----------------------+---------------------------------------------------+
| Atomic               | New value                                         |
+======================+===================================================+
| increment            | old + 1, modulo 2^64                              |
+----------------------+---------------------------------------------------+
| decrement            | old - 1, modulo 2^64                              |
+----------------------+---------------------------------------------------+
| set                  | all ones                                          |
+----------------------+---------------------------------------------------+
| clear                | zero                                              |
+----------------------+---------------------------------------------------+
| swap                 | payload beat 0                                    |
+----------------------+---------------------------------------------------+
| compare-and-swap     | payload beat 1 if old equals payload beat 0,      |
|                      | otherwise old                                     |
+----------------------+---------------------------------------------------+
| test-and-swap        | payload beat 0 if old is zero, otherwise old      |
+----------------------+---------------------------------------------------+

3.4 Response packets
--------------------

A response starts with one header beat, laid out below, and is followed by its
data beats if it carries data.

+---------+------------+-------------------------------------------------------------+
| Bits    | Field      | Value                                                       |
+=========+============+=============================================================+
| [63:56] | ``TID``    | the request's ``TID``                                       |
+---------+------------+-------------------------------------------------------------+
| [55:52] | ``FTYPE``  | 13                                                          |
+---------+------------+-------------------------------------------------------------+
| [51:48] | ``TTYPE``  | 8 with data, 0 without data                                 |
+---------+------------+-------------------------------------------------------------+
| [47]    |            | 0                                                           |
+---------+------------+-------------------------------------------------------------+
| [46:45] | ``PRIO``   | request ``PRIO`` plus one, at most 3                        |
+---------+------------+-------------------------------------------------------------+
| [44]    |            | 0                                                           |
+---------+------------+-------------------------------------------------------------+
| [43:36] | ``SIZE``   | the request's ``SIZE`` with data, 0 without data            |
+---------+------------+-------------------------------------------------------------+
| [35:32] | ``STATUS`` | 0 for DONE, 7 for ERROR                                     |
+---------+------------+-------------------------------------------------------------+
| [31:0]  |            | 0                                                           |
+---------+------------+-------------------------------------------------------------+

An NREAD response carries ``ceil(N / 8)`` data beats, which hold doublewords
``ADDR/8`` onwards. A short NREAD returns its whole doubleword. An atomic
response carries one data beat with the old value. An NWRITE_R response carries
no data and is sent once every doubleword of the write is in the buffer. Every
beat of a response has ``tkeep`` of 8'hFF, and ``tlast`` marks its last beat.

Responses to different requests may leave in any order, because a read that
waits for an earlier write lets later writes pass. Each response leaves as one
unbroken packet, and packets never interleave.

3.5 Errors
----------

A request is rejected for any cause below. A rejected request changes no
memory, takes no tracker entry, and is answered by a response of ``STATUS``
ERROR without data, except that a rejected SWRITE is dropped without a
response. Every rejected request, SWRITE included, increments
``ERROR_COUNT`` and is recorded in ``ERROR_INFO``.

+------+-------------------+-----------------------------------------------------------------+
| Code | Cause             | Condition                                                       |
+======+===================+=================================================================+
| 1    | unsupported type  | an ``FTYPE`` and ``TTYPE`` pair not in the table of 3.1         |
+------+-------------------+-----------------------------------------------------------------+
| 2    | bad size          | ``N`` or ``ADDR`` alignment outside 3.2                         |
+------+-------------------+-----------------------------------------------------------------+
| 3    | bad length        | ``tlast`` before or after the last beat that 3.1 gives          |
+------+-------------------+-----------------------------------------------------------------+
| 4    | window miss       | first or last byte outside the window that matches the first    |
+------+-------------------+-----------------------------------------------------------------+
| 5    | bad keep          | a beat with ``tkeep`` other than 8'hFF                          |
+------+-------------------+-----------------------------------------------------------------+
| 6    | write protected   | a request that can write the buffer, whose selected window      |
|      |                   | (5.3) has ``WP`` at 1                                           |
+------+-------------------+-----------------------------------------------------------------+

A packet that runs long is taken up to and including its ``tlast``. An
unsupported type is answered as soon as its header is decoded, and the rest of
its packet is discarded. Once answered, it is counted even if a reset cuts the
rest of its packet. Where several causes hold, the lowest code is
recorded, so code 6 is recorded only when no other cause holds. A rejection is
counted and recorded before its ERROR response, and the response of any later
request, leaves. A packet cut by a reset is discarded as section 6 describes
and is not counted.

The requests that can write the buffer are NWRITE_R, SWRITE and all seven
atomics. A compare-and-swap whose compare value differs from the doubleword,
and a test-and-swap of a doubleword that is not zero, would leave it unchanged
but are rejected all the same. NREAD is never rejected with code 6, and fabric
accesses are never affected by ``WP``.

4. Fabric port
==============

A fabric request is transferred in a cycle in which ``fab_req_valid`` and
``fab_req_ready`` are both 1. Bits ``[1:0]`` of ``fab_req_addr`` select the
bank, and bits ``[10:2]`` the row. A write is posted and changes the bytes
that ``fab_req_wstrb`` enables. A read returns the whole doubleword on
``fab_rsp_rdata``, in request order, in a cycle in which ``fab_rsp_valid`` and
``fab_rsp_ready`` are both 1. The block holds up to 8 reads that have not been
returned. ``fab_req_ready`` comes from a register and is 0 while all 8
places are taken or may be taken by requests in the current and the next
cycle, for reads and writes alike. It is also 0 while an accepted request
waits for a bank whose earlier fabric request has not been granted, and it is
1 otherwise, outside a core reset and the first 3 edges after it (6.3).
``fab_rsp_valid`` and ``fab_rsp_rdata`` stay unchanged until taken.

Each fabric access is one indivisible step of its bank. A fabric access is never
placed inside the three cycles of an atomic. A fabric write is visible to every
fabric read accepted after it.

5. Registers
============

5.1 Access
----------

The registers are 32 bits wide and are reached over APB at word addresses.
An access to a register in the core domain takes several ``pclk`` cycles, with
``apb_pready`` low until the core has answered. An access to an address not in
the map below completes with ``apb_pslverr`` at 1 and read data of 0, and
changes nothing. Bits not named read as 0, and writes to them are ignored.
While the core is in reset, every access completes at once with
``apb_pslverr`` at 1 and read data of 0.

5.2 Register map
----------------

The register map is given below. ``n`` is the window number, 0 to 15.

+-------------+-----------------+--------+-------------------------------------------------+
| Address     | Name            | Access | Contents                                        |
+=============+=================+========+=================================================+
| 0x000 + 16n | ``WIN_BASE_LO`` | RW     | [31:3] window base, address bits [31:3]         |
+-------------+-----------------+--------+-------------------------------------------------+
| 0x004 + 16n | ``WIN_BASE_HI`` | RW     | [1:0] window base, address bits [33:32]         |
+-------------+-----------------+--------+-------------------------------------------------+
| 0x008 + 16n | ``WIN_CTRL``    | RW     | [31] enable, [30] ``WP`` write protect,         |
|             |                 |        | [3:0] size code ``k``                           |
+-------------+-----------------+--------+-------------------------------------------------+
| 0x00C + 16n | ``WIN_XLATE``   | RW     | [13:3] local base, buffer byte address [13:3]   |
+-------------+-----------------+--------+-------------------------------------------------+
| 0x100       | ``ID``          | RO     | 0x4952_5802                                     |
+-------------+-----------------+--------+-------------------------------------------------+
| 0x104       | ``STATUS``      | RO     | [7:0] tracker entries in use, [15:8] reads and  |
|             |                 |        | atomics waiting in the held queue, [16] ingress |
|             |                 |        | packet open                                     |
+-------------+-----------------+--------+-------------------------------------------------+
| 0x108       | ``ERROR_COUNT`` | RW     | [15:0] rejected requests, saturating, cleared   |
|             |                 |        | by a write of any value                         |
+-------------+-----------------+--------+-------------------------------------------------+
| 0x10C       | ``ERROR_INFO``  | RO     | last rejected request: [31:24] ``TID``,         |
|             |                 |        | [23:20] ``FTYPE``, [19:16] ``TTYPE``,           |
|             |                 |        | [13:12] ``PRIO``, [2:0] cause code              |
+-------------+-----------------+--------+-------------------------------------------------+

All registers are 0 after a core reset, ``ID`` aside. A write to a read-only
register is ignored without an error.

A clear of ``ERROR_COUNT`` takes effect in the core before its write completes
on APB. A rejection decided while the write is in progress is counted either
before the clear or after it.

5.3 Windows
-----------

Window ``n`` has a size of ``2^(k+3)`` bytes, so code 0 is 8 bytes and code 11
is the whole 16 KB buffer. A size code above 11 acts as 11. Let ``mask`` be the
size minus one. Window ``n`` matches an address ``A`` when it is enabled and
``A & ~mask`` equals the window base ``& ~mask``. The base bits under the mask
are ignored. A request uses the lowest-numbered window that matches its first
byte, and is rejected if its last byte does not lie in that same window. The
buffer byte address is ``(XLATE & ~mask) | (A & mask)``, taken over 14 bits.

``WP`` (``WIN_CTRL`` bit 30) rejects with code 6 every request that can write
the buffer (3.5) and whose selected window, the lowest-numbered enabled window
that matches its first byte, has ``WP`` at 1. Reads through that window are
answered as usual. Like every window field, ``WP`` is 0 after a core reset and
kept through an APB reset.

``WP`` belongs to the selected window and not to a buffer region. A region of
the buffer is therefore protected only if every enabled window that translates
to it, and every lower-numbered enabled window that covers the addresses of
those windows, has ``WP`` at 1. Two arrangements leave a region open:

- Overlapping windows: a lower-numbered window with ``WP`` at 0 that covers
  some addresses of a protected window is selected for them, and a write to
  those addresses is executed through it.
- Aliasing windows: another window whose translation reaches the same buffer
  bytes writes them, whatever the protected window's ``WP``.

A request whose first byte lies in a small window and whose last byte lies
beyond it is rejected with code 4, even where a larger protected window covers
both bytes.

6. Resets
=========

6.1 Each domain alone
---------------------

Each of ``core_rst_n``, ``link_rst_n`` and ``presetn`` is asserted
asynchronously and released synchronously in its own domain, and resets that
domain alone. Resets of two or three domains may overlap in any order, and
each has the effect given below. A reset must be low for at least 1 ns. The
cells' asynchronous clear needs 0.04 ns at most at any corner of the cell
library, and the rest is kept for the narrowing of the pulse along the reset
tree, which is not analysed. The table below gives what each reset does.

+----------------+------------------------------------------------------------------------------+
| Reset          | Effect                                                                       |
+================+==============================================================================+
| ``core_rst_n`` | Clears the windows, registers, tracker, held requests, bank queues, fabric   |
|                | port and both stream FIFOs. Requests in flight are lost without a response.  |
|                | The buffer contents are kept, but a write in flight may be partly done.      |
|                | ``fab_req_ready`` is 0 during the reset. ``s_axis_req_tready`` is 0 from     |
|                | at most 3 link cycles after the reset is asserted until the link side has    |
|                | seen the FIFO emptied, and beats taken in those cycles are dropped with      |
|                | their framing kept. From at most 3 link cycles after the reset is asserted,  |
|                | ``m_axis_rsp_tvalid`` is 0 outside the beat then presented and a closing     |
|                | beat (6.2). ``fab_rsp_valid`` is 0 during the reset. From at most 3 ``pclk`` |
|                | cycles after the reset is asserted, APB accesses complete at once with       |
|                | ``apb_pslverr``. An access that completes within those 3 cycles returns the  |
|                | value from before the reset.                                                 |
+----------------+------------------------------------------------------------------------------+
| ``link_rst_n`` | Clears the link side of both stream FIFOs. Both FIFOs are emptied. A request |
|                | whose packet was cut is discarded without a response and takes no tracker    |
|                | entry. Responses formed during the reset are dropped. Requests already       |
|                | decoded complete normally, and their responses are dropped if they leave     |
|                | before the link side is out of reset. ``s_axis_req_tready`` and              |
|                | ``m_axis_rsp_tvalid`` are 0 during the reset.                                |
+----------------+------------------------------------------------------------------------------+
| ``presetn``    | Clears the APB side. The windows, ``WP`` included, are unchanged. A window   |
|                | write in progress completes in the core exactly once, or not at all if it    |
|                | had not yet crossed.                                                         |
+----------------+------------------------------------------------------------------------------+

6.2 Packet boundaries
---------------------

The side that was not reset resumes at a packet boundary.

- Request stream after a core reset: if a request packet was open on the link
  side (its last accepted beat had no ``tlast``), the link side accepts and
  drops beats up to and including the next ``tlast``. If no packet was open,
  the next beat is taken as a header.
- Response stream after a core reset: a beat already presented on
  ``m_axis_rsp`` stays until taken. If the packet then is still open, it is
  closed by one beat with ``tlast`` at 1, ``tkeep`` at 8'h00 and ``tdata`` at 0.
- After a link reset, the core drops the rest of any response it was writing.

Each stream FIFO is emptied when either of its sides is reset, and both sides
see it empty before either accepts data again.

6.3 First access after a reset
------------------------------

A request beat, a fabric request or an APB access presented in the first cycle
after the reset of its domain ends is accepted as in normal operation, subject
to the internal reset synchronizer. Until the synchronized reset releases, the
port's ready stays 0 (or, for APB, the access completes with an error).

Each reset is released through two synchronizer stages clocked by its own
domain, so a port makes no transfer at the first rising edges of its clock
after its reset input rises. The numbers of such edges are given below. On the
link side the count includes the flush exchange with the core domain (6.2),
also when the link reset is asserted again while that exchange is going on.

+----------------+---------------------------+--------------------------------------------------+
| Reset          | Port                      | Rising edges without a transfer                  |
+================+===========================+==================================================+
| ``link_rst_n`` | ``s_axis_req_tready``     | at least the first 11 of ``link_clk``            |
+----------------+---------------------------+--------------------------------------------------+
| ``core_rst_n`` | ``fab_req_ready``         | exactly the first 3 of ``core_clk``, with ready  |
|                |                           | at 1 at the fourth                               |
+----------------+---------------------------+--------------------------------------------------+
| ``presetn``    | ``apb_pready``            | an access set up in the first cycle completes at |
|                |                           | least 2 ``pclk`` edges later than in normal      |
|                |                           | operation                                        |
+----------------+---------------------------+--------------------------------------------------+

7. Ordering and collisions
==========================

7.1 RapidIO requests
--------------------

No NREAD or atomic passes an earlier write to any of its doublewords, whatever
the priorities. Requests are taken in packet order. A write is ordered at the
point at which its last beat arrives with a legal length. Between two writes
to one doubleword, the later one leaves the final value. An atomic is ordered
after every earlier write and every earlier atomic to its doubleword. Reads
may pass earlier reads, and writes may pass earlier reads and atomics held for
other writes, but a write never takes effect before an earlier read or atomic
of the same doubleword has read it.

7.2 RapidIO against fabric
--------------------------

A RapidIO access and a fabric access to one doubleword are ordered by the
bank arbiter, and their order is free. Each doubleword access and each atomic
is indivisible, so a fabric write lands wholly before or wholly after an
atomic, and a read sees each doubleword either wholly before or wholly after a
concurrent write to it. A long NREAD or write is not indivisible as a whole
against fabric traffic.

7.3 Window changes
------------------

A window register write takes effect for requests translated after it
completes on APB. A request already translated uses the old window. The order
between a window write and requests in flight on the link is otherwise free.
A write of ``WP`` follows the same rule.

8. Performance
==============

The block accepts one request beat per link cycle and sends one response beat
per link cycle. A 256-byte SWRITE is accepted in 32 link cycles, and the data
beats of a 256-byte NREAD response leave in 32 link cycles, with the streams
ready. Without contention, an NREAD takes at most 11 core cycles from its
header leaving the ingress FIFO to the first response beat entering the egress
FIFO. At the ports, with both streams ready and no contention, the response
header of an NREAD of one data beat is presented at most 4 link cycles and 12
core cycles after its header beat is taken, and that of a longer NREAD at most
6 core cycles later. Each bank completes one atomic every three core cycles.

Each bank alternates its grants between its oldest RapidIO request and the
fabric port, so neither side starves the other. While the fabric presents a
request to one bank in every core cycle, an NREAD of one doubleword or an
atomic to that bank is answered at most 8 core cycles later than an NREAD to
the idle bank, measured from the last request beat to the response header.
Under RapidIO writes and atomics to one bank, a fabric read of that bank, with
no earlier fabric request to that bank waiting, is returned at most 24 core
cycles after it is accepted, with ``fab_rsp_ready`` at 1.

9. Revisions
============

9.1 Changes from revision A
---------------------------

Revision A is implemented by release 1.3. Revision B adds write protection of
the windows and changes nothing else at the ports. The differences are listed
below.

+-----------------------+-----------------------------+------------------------------------------+
| Item                  | Revision A                  | Revision B                               |
+=======================+=============================+==========================================+
| ``WIN_CTRL`` bit 30   | reads 0, writes ignored     | ``WP``, read-write, 0 after a core reset |
+-----------------------+-----------------------------+------------------------------------------+
| Cause code 6          | not used                    | write protected (3.5, 5.3)               |
+-----------------------+-----------------------------+------------------------------------------+
| ``ID``                | 0x4952_5801                 | 0x4952_5802                              |
+-----------------------+-----------------------------+------------------------------------------+

9.2 Releases of revision B
--------------------------

Revision B was first implemented by release 1.4. Release 1.5 implements it
again with three repairs, and ``ID`` stays 0x4952_5802. Release 1.4 differs
from this specification in the cases listed below.

+------------------------------------+------------------------------------------------------------------+
| Case                               | Release 1.4                                                      |
+====================================+==================================================================+
| link reset between a write or      | the packet is kept but its payload is given up, and from then on |
| atomic's last beat and its window  | no request with payload is answered and the request stream can   |
| verdict (6.1)                      | stay not ready until a core reset                                |
+------------------------------------+------------------------------------------------------------------+
| back-to-back NREADs of more than   | the response stream idles for 1 or 2 link cycles between packets |
| 8 response beats (8)               | (a beat in 0.840 of the link cycles at 64 bytes)                 |
+------------------------------------+------------------------------------------------------------------+
| APB read whose answer meets the    | may complete with ``apb_pslverr`` at 0 and read data cleared or  |
| start of a core reset (6.1)        | partly cleared                                                   |
+------------------------------------+------------------------------------------------------------------+
