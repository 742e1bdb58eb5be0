.. ============================================================================
.. models.rst  Model checking of request ordering
.. ============================================================================

=====================================
Lisnaskea-IRX ordering models
=====================================

1. Design
=========

The ordering of writes, reads and atomics in ``irx_order`` and ``irx_dispatch``
is checked with two Murphi models before the RTL is written. The message model
(``model/irx_messages.m``) follows each request as messages between the link,
the ordering unit, the write engine, the banks and the fabric port, and treats
a message that its receiver does not expect in its present state as an error.
The pipeline model (``model/irx_pipeline.m``) steps the lookup pipeline one
core cycle at a time with all its tables. Both are explicit-state models
checked with rumur. ``make model`` runs ``model/run.sh``, which is kept outside
CI, on 4 threads with a limit of 300 s for each run.

Both models work at the smallest size at which requests collide: doublewords
DW0 and DW1, in banks 0 and 1. The pipeline model also starts with both
doublewords in bank 0, the smallest size at which a read and a write of
different doublewords want one bank in the same cycle. Each model checks the
following:

- data: a read or atomic reads the value left by the latest earlier write or
  atomic to that doubleword in request order, writes to one doubleword land in
  request order, and the final value is that of the last write;
- ownership: an entry is taken only by a committed write or an atomic, its
  count equals its doublewords not yet acknowledged, and an acknowledge never
  names an idle entry;
- order: a held request waits only for entries older than itself;
- turns (pipeline model): a bank takes one executor request a cycle, and a
  read or atomic in the dispatch register is never held back by write
  doublewords in two cycles running;
- deadlock: no reachable state lacks a move to a different state, and from
  every state a state with every request complete can be reached.

A run ends in the quiet state, in which every request has completed, and a
restart rule then returns to the reset state.

2. Message model
================

2.1 Contents
------------

The link sends three requests, each one of the requests below, at priority 0
or 1. A write sends its header and later either a legal last beat or a cut,
which stands for a short or long length, a window miss or a link reset.

+-----------+-------------------+----------------------------------------+
| Request   | Doublewords       | Response expected by the link          |
+===========+===================+========================================+
| NREAD     | DW0, DW1, DW0..1  | data                                   |
+-----------+-------------------+----------------------------------------+
| atomic    | DW0, DW1          | data                                   |
+-----------+-------------------+----------------------------------------+
| NWRITE_R  | DW0, DW1, DW0..1  | DONE, or ERROR if cut                  |
+-----------+-------------------+----------------------------------------+
| SWRITE    | DW0..1            | none                                   |
+-----------+-------------------+----------------------------------------+

The ordering unit holds a tracker of two entries, a queue of three held
requests with their masks and the write engine. Each bank serves its queue of
executor requests oldest first and takes fabric writes in any interleaving.
The fabric sends one write to either doubleword at any time. Memory holds the
written value and, beside it, the number of the last RapidIO write, so that a
fabric write may land before or after any RapidIO access without hiding an
order fault. The write engine and the dispatch of a read or atomic are separate
steps taken in any order, so every order in which they reach one bank queue is
explored, the order that the turns of rule 8 (section 4) give included. The
messages and the states that accept them are listed below.

+-----------------------+----------------------+-------------------------------+
| Message               | Receiver             | Accepted in                   |
+=======================+======================+===============================+
| header                | ordering unit        | no write open                 |
+-----------------------+----------------------+-------------------------------+
| last beat, cut        | ordering unit        | write open, same request      |
+-----------------------+----------------------+-------------------------------+
| write acknowledge     | tracker entry        | valid, count above 0          |
+-----------------------+----------------------+-------------------------------+
| response              | link                 | request expects that response |
|                       |                      | and has none yet              |
+-----------------------+----------------------+-------------------------------+

2.2 Left out
------------

Each message step is one indivisible action, so the model says nothing about
cycle timing, which the pipeline model covers. An atomic is one bank step, so
its indivisibility against the fabric is taken as given. Fabric reads, the
payload buffer, egress credits and window changes are not modelled. One fabric
write was kept because two raised the state count to more than 34 million in a
trial, which did not finish in 300 s. The run of that trial was not recorded.

3. Pipeline model
=================

3.1 Contents
------------

Each rule firing is one core cycle. The window stage offers one of eight
requests (NREAD of DW0, DW1 or DW0..1, atomic of DW0 or DW1, write of DW0, DW1
or DW0..1) or nothing, four requests per run. In each cycle the fabric may take
a bank that has executor requests, in turn with the executor queue. The model
holds the stages and tables below.

+---------------------+----------------------------------------------------------+
| Part                | Contents                                                 |
+=====================+==========================================================+
| lookup stage        | request compared with the registered tracker             |
+---------------------+----------------------------------------------------------+
| lookup register     | request, registered hold and mask                        |
+---------------------+----------------------------------------------------------+
| tracker             | 3 entries: valid, type, bounds, count, matching          |
+---------------------+----------------------------------------------------------+
| held queue          | 3 requests in order, each with a mask                    |
+---------------------+----------------------------------------------------------+
| dispatch register   | one read or atomic, one doubleword sent per cycle        |
+---------------------+----------------------------------------------------------+
| write engine        | committed writes oldest first, one doubleword per cycle  |
+---------------------+----------------------------------------------------------+
| bank queues         | 8 requests each, oldest first, atomic holds t to t+2     |
+---------------------+----------------------------------------------------------+
| turn register       | one bit, flipped in every cycle in which the write       |
|                     | engine and the dispatch register want one bank           |
+---------------------+----------------------------------------------------------+
| write acknowledges  | one register per bank, counted in the next cycle         |
+---------------------+----------------------------------------------------------+

The model starts with DW0 and DW1 in banks 0 and 1, or with both in bank 0.
A restart keeps that choice and the turn register, so later runs begin with
either turn.

An entry taken in cycle t is seen by the lookup in t+1, and an entry freed in
cycle t is still seen in t. No other bypass exists. A write takes its entry at
the lookup, and an atomic takes one there too. A write is freed when its count
of unwritten doublewords reaches zero (finding R1 of the design review), so the
two-doubleword write is the case that exercises the count.

3.2 Left out
------------

Cut writes never reach the lookup and are checked in the message model. Stages
0 to 2, the payload buffer, egress credits, responses and priorities are left
out. The queues are deep enough never to stall, so the stalls for a full held
queue and a full bank queue are not exercised. A bank queue has 8 places in
the model against 4 in the RTL, because with one bank all 8 doublewords of
four requests can wait there behind fabric traffic. The turn is modelled at
the input of the bank queues only. The three-place doubleword queue between
the payload buffer and the banks, the queue's registered ready and the credit
check of a read are left out, and with them the response timing, so the gap
in a response that the bench run ``held_bank`` found cannot show in the
model. Five requests per run with two banks gave more than 1.4 million
states in a trial, and the liveness check then ran past 300 s, so four are
checked. The run of that trial was not recorded. At four requests the
dispatch register never meets write doublewords to its bank in two cycles
running, so the property that it is never held back twice in a row can fail
only at five requests (section 5.2).

3.3 Switches
------------

The constant ``VARIANT`` selects the safe design (0) or one of the unsafe
alternatives below, and ``run.sh`` requires each of these to fail with its own
error.

+---------+---------------+-----------------------------------------------------+
| Value   | Run name      | Alternative                                         |
+=========+===============+=====================================================+
| 1       | maskfree      | masks cleared only by the free event of an entry    |
+---------+---------------+-----------------------------------------------------+
| 2       | nosticky      | queue head compares its mask with the valid bits,   |
|         |               | and masks are never cleared                         |
+---------+---------------+-----------------------------------------------------+
| 3       | lastword      | write freed by the acknowledge of its last          |
|         |               | doubleword                                          |
+---------+---------------+-----------------------------------------------------+
| 4       | bypass        | an entry freed in a cycle may be taken in it        |
+---------+---------------+-----------------------------------------------------+
| 5       | atomicmatch   | atomic entry matches until the atomic is dispatched |
+---------+---------------+-----------------------------------------------------+

The message model has a constant of the same name: 1 lets the lookup ignore
entries of lower priority, and 2 gives a write its entry at its header.

4. Ordering rules
=================

The safe pipeline model follows the rules below, which the ordering RTL must
keep.

1. A read or atomic in the lookup in cycle t is compared, whatever the
   priorities, with every entry whose registered valid and matching bits are
   set in t. The hold bit and mask are registered at the end of t.
2. The allocator takes only entries whose registered valid bit is 0, so an
   entry freed in cycle t is not valid again before t+2.
3. In every cycle each mask, in the lookup register and in the held queue, is
   replaced by its AND with the registered valid bits. A cleared bit is never
   set again.
4. The request in the lookup register joins the held queue when its hold bit is
   set or the queue is not empty, and otherwise loads the dispatch register.
5. Only the queue head leaves, in a cycle in which its mask AND the valid bits
   is zero and the dispatch register is free.
6. An atomic takes an entry for the count of entries in use, but its entry
   never matches. It is freed by the acknowledge of its bank write.
7. A write entry is loaded with its number of doublewords, counts down on each
   bank write acknowledge and is freed, and an NWRITE_R answered, at zero.
8. The write engine sends no doubleword of a write while an older read or
   atomic is in the lookup register, the held queue or the dispatch register.
   When the write engine and the dispatch register want one bank in the same
   cycle, only one of them sends. A one-bit turn register, 0 after reset,
   gives the bank to the write at 0 and to the read or atomic at 1, and flips
   in every such cycle. The order between the two is free, because a read or
   atomic that overlaps an older write is still held, and the write engine
   waits for every older read and atomic.

Rule 6 differs from the design specification, which lets an atomic's entry
match until the atomic is dispatched. Order needs no match on an atomic,
because every later read or atomic follows it through the lookup register, the
held queue, the dispatch register and the bank queue in order, and every later
write waits for it in the write engine.

5. Results
==========

Every run uses 4 threads on the shared build machine. The state counts of
failing runs change from run to run, because the threads reach the first
error in a different order.

5.1 First run
-------------

The runs of ``make model`` on the models of commit 7b91a9e are listed below.

+----------------------+----------+------------+------------------------------------------+
| Run                  | States   | Time (s)   | Result                                   |
+======================+==========+============+==========================================+
| messages             | 4558401  | 85 to 105  | no error                                 |
+----------------------+----------+------------+------------------------------------------+
| pipeline             | 183302   | 9 to 12    | no error                                 |
+----------------------+----------+------------+------------------------------------------+
| messages_priority    | <100000  | <1         | read passed a write (required)           |
+----------------------+----------+------------+------------------------------------------+
| messages_header      | <100000  | <1         | write owns an entry before its last      |
|                      |          |            | beat (required)                          |
+----------------------+----------+------------+------------------------------------------+
| pipeline_maskfree    | <100000  | <1         | deadlock, or a held request waits for a  |
|                      |          |            | younger entry (required)                 |
+----------------------+----------+------------+------------------------------------------+
| pipeline_nosticky    | <100000  | <1         | held request waits for a younger entry   |
|                      |          |            | (required)                               |
+----------------------+----------+------------+------------------------------------------+
| pipeline_lastword    | <100000  | <1         | write answered before its doublewords    |
|                      |          |            | were written (required)                  |
+----------------------+----------+------------+------------------------------------------+
| pipeline_bypass      | <100000  | <1         | held request waits for a younger entry   |
|                      |          |            | (required)                               |
+----------------------+----------+------------+------------------------------------------+
| pipeline_atomicmatch | <100000  | <1         | held request waits for an atomic         |
|                      |          |            | (required)                               |
+----------------------+----------+------------+------------------------------------------+

5.2 Run after commit c5ef4b1
----------------------------

Commit c5ef4b1 lets a read or atomic and a write doubleword that want one bank
take turns (rule 8), where the pipeline model had sent both in one cycle with
the write first. A copy of that model with an assertion on such a cycle found
none, because with one doubleword in each bank a read that wants the write's
bank overlaps the write and is still held. The old rule had therefore never
been exercised. The pipeline model now has the turn register, the start state
with both doublewords in bank 0 and the properties of turns (section 1). The
message model needed no change (section 2.1).

``make model`` (``bash model/run.sh``) then ran on the models of this change
with Rumur v2025.02.02-1 and GCC 12.4.0, on 4 threads with a limit of 300 s for
each run. It took 4 minutes 7 seconds and passed. The runs are listed below.

+----------------------+-----------+-------------+----------+--------------------------------------+
| Run                  | States    | Rules fired | Time (s) | Result                               |
+======================+===========+=============+==========+======================================+
| messages             | 4,558,401 |  17,291,998 |      110 | no error                             |
+----------------------+-----------+-------------+----------+--------------------------------------+
| pipeline             |   473,094 |   1,157,100 |       32 | no error                             |
+----------------------+-----------+-------------+----------+--------------------------------------+
| messages_priority    |    66,511 |     180,127 |        0 | read passed a write (required)       |
+----------------------+-----------+-------------+----------+--------------------------------------+
| messages_header      |       381 |         423 |        0 | write owns an entry before its last  |
|                      |           |             |          | beat (required)                      |
+----------------------+-----------+-------------+----------+--------------------------------------+
| pipeline_maskfree    |    23,947 |      31,864 |        1 | held request waits for a younger     |
|                      |           |             |          | entry (required)                     |
+----------------------+-----------+-------------+----------+--------------------------------------+
| pipeline_nosticky    |   101,419 |     169,654 |        1 | held request waits for a younger     |
|                      |           |             |          | entry (required)                     |
+----------------------+-----------+-------------+----------+--------------------------------------+
| pipeline_lastword    |    21,068 |      27,799 |        0 | write answered before its            |
|                      |           |             |          | doublewords were written (required)  |
+----------------------+-----------+-------------+----------+--------------------------------------+
| pipeline_bypass      |    22,359 |      27,835 |        1 | held request waits for a younger     |
|                      |           |             |          | entry (required)                     |
+----------------------+-----------+-------------+----------+--------------------------------------+
| pipeline_atomicmatch |     1,125 |       1,360 |        0 | held request waits for an atomic     |
|                      |           |             |          | (required)                           |
+----------------------+-----------+-------------+----------+--------------------------------------+

The message model gave the counts of the first run again. The pipeline model
grew from 183,302 to 473,094 states with its second start state.

The properties of turns were seen to fail on temporary copies of the pipeline
model, each with one change, which were run once in the same way and are not
part of ``make model``. They are listed below.

+----------------------------------------------+-----------+----------+--------------------------------+
| Copy of the pipeline model                   | States    | Time (s) | Result                         |
+==============================================+===========+==========+================================+
| model before this change, with an assertion  |   183,302 |       12 | no error, so no such cycle     |
| on a write and a read that want one bank in  |           |          |                                |
| a cycle                                      |           |          |                                |
+----------------------------------------------+-----------+----------+--------------------------------+
| assertion on such a cycle                    |   153,347 |        1 | cycle reached                  |
+----------------------------------------------+-----------+----------+--------------------------------+
| assertion on a turn won by the read          |   368,733 |        4 | turn reached                   |
+----------------------------------------------+-----------+----------+--------------------------------+
| both sent in one cycle, the write first, as  |   132,060 |        1 | two requests for one bank in a |
| in the model before this change              |           |          | cycle                          |
+----------------------------------------------+-----------+----------+--------------------------------+
| the write always first, as in the dispatch   |   471,672 |       32 | no error                       |
| before commit c5ef4b1                        |           |          |                                |
+----------------------------------------------+-----------+----------+--------------------------------+
| turn register never flips                    |   327,487 |       23 | no error                       |
+----------------------------------------------+-----------+----------+--------------------------------+
| the write always first, five requests, one   |   775,017 |        8 | read held back by writes twice |
| bank                                         |           |          | in a row                       |
+----------------------------------------------+-----------+----------+--------------------------------+
| turn register never flips, five requests,    |   619,331 |        7 | read held back by writes twice |
| one bank                                     |           |          | in a row                       |
+----------------------------------------------+-----------+----------+--------------------------------+
| safe model, five requests, one bank          | 2,141,574 |      201 | no error                       |
+----------------------------------------------+-----------+----------+--------------------------------+
| write engine not waiting for an older read   |    15,060 |        0 | read returned the wrong value  |
| in the dispatch register                     |           |          |                                |
+----------------------------------------------+-----------+----------+--------------------------------+

At four requests a return to the write-first rule passes, because the
dispatch register never meets write doublewords to its bank in two cycles
running (section 3.2). The copy at five requests finds it with two NREADs of
DW0..1, two writes of DW0 and an NREAD of DW1, all in bank 0. The older reads
hold both writes in the write engine, and once the second read has sent its
last doubleword the writes take the bank in two cycles running while the NREAD
of DW1 waits in the dispatch register. The bench run ``held_bank`` covers this
case at the ports. The run leaves out what section 3.2 lists, in particular
the three-place doubleword queue, the credits and the response timing, so the
gap that the turns remove is not itself checked by the model.

6. Counterexamples
==================

Each counterexample below names the rule of section 4 that removes it and the
testbench case that it calls for. W, R and A are a write, a read and an atomic,
numbered in request order.

6.1 Mask cleared by the free event
----------------------------------

W3 writes DW0 in entry 0. R4 reads DW0 and is in the lookup in the cycle in
which the last acknowledge of W3 frees entry 0. R4 still sees the entry, so its
new mask has bit 0, but the free event clears only masks already stored, and R4
waits in the held queue forever. When a younger write takes entry 0 meanwhile,
R4 waits for that write, which waits for R4 in the write engine. Rule 3 removes
it. Test: an NWRITE_R and then an NREAD of the same doubleword, with the gap
swept so that the NREAD lookup falls on each cycle around the final write
acknowledge, followed by an SWRITE and an atomic, checking the read data and
that every request completes.

6.2 Mask compared with the valid bits only
------------------------------------------

W1 writes DW1 in entry 0. R3 reads DW1 and is in the lookup in the cycle in
which W1 frees entry 0, so its mask is {0}. A4, an atomic of DW0, takes entry 0
in the next cycle. At the queue head R3 sees entry 0 valid again and waits for
A4, which is behind it in the queue. With a write in place of A4, R3 waits for
the write and the write waits for R3 in the write engine. Both are deadlocks.
Rules 2 and 3 remove it. Test: the sweep of 6.1, with the NREAD followed at
once by a write to the same doubleword and by an atomic of the other bank.

6.3 Write freed by its last doubleword
--------------------------------------

A write of DW0..1 meets a busy bank 0 (an atomic's three cycles or fabric
traffic). DW1 is written at the idle bank 1, and its acknowledge frees the
entry and answers the NWRITE_R while DW0 is still unwritten. Rule 7 removes it
(finding R1). Test: increments and fabric traffic on bank 0, an NWRITE_R of two
doublewords in banks 0 and 1, then an NREAD of the first doubleword, checking
its data and that DONE leaves after the bank 0 write.

6.4 Entry reused in its free cycle
----------------------------------

W2 writes DW1 in entry 0. A3, an atomic of DW1, is in the lookup in the cycle
in which W2 frees entry 0. A3 matches entry 0 and is also given entry 0, so its
mask names its own entry and it waits for itself. Rule 2 removes it. Test: with
the other entries taken, an NWRITE_R and then an atomic of the same doubleword,
with the atomic swept across the final write acknowledge, checking completion.

6.5 Atomic entry matching until dispatched
------------------------------------------

A1 and A2 increment DW0 in consecutive lookup cycles. In the lookup cycle of
A2, A1 is in the lookup register and not yet dispatched, so its entry matches
and A2 waits for the acknowledge of A1's bank write. Atomics to one doubleword
then reach the bank about six cycles apart instead of three (finding R3). No
order is broken. Rule 6 removes it. Test: 64 back-to-back increments of one
doubleword, checking the final value and at most three cycles between their
bank writes.

6.6 Priority filter
-------------------

With the lookup ignoring entries of lower priority, an NWRITE_R of DW0 at
priority 0 is committed and an NREAD of DW0 at priority 1 passes it and reads
the old value. Rule 1 removes it (finding R5). Test: an NWRITE_R at priority 0
and then an increment of the same doubleword at priority 1, checking the final
value.

6.7 Entry taken at the write header
-----------------------------------

An SWRITE of DW0..1 takes its entry at its header and is then cut. The entry is
never freed, and a later NREAD of DW0 waits for it forever. A write takes its
entry only at a legal last beat (finding R6). Test: a link reset in the middle
of an SWRITE, then an NREAD of its range and further writes, checking that
nothing hangs and that memory is unchanged.

7. Decisions
============

The specification left the points below open, and the models settle them as
follows.

- The write acknowledge is registered, so a bank write in cycle t is counted in
  t+1 and frees its entry at the end of t+1.
- An atomic's entry is freed by the acknowledge of its bank write in t+2.
- A request that joins the held queue with a mask already clear leaves at the
  head in order, which costs one cycle and keeps the queue in order.
- A doubleword in the dispatch register counts as unsent in the cycle in which
  it is sent, which costs the write engine at most one cycle.
- The allocator takes the lowest-numbered free entry. The rules do not depend
  on the choice, given rule 2.
- The message model keeps the priority in each entry although nothing reads it
  in the safe design, so that the check covers requests of both priorities.
