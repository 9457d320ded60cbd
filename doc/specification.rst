========================
Marlow-MCC Specification
========================

Marlow-MCC checks a live trace of one emulated coherence domain of up to 16
cores against a memory model, sequential consistency (SC) or total store order
(TSO). Every emulated store writes a unique value, so the value a load returns
names the store it read from. The checker builds the execution's order graph as
the events arrive and reports any cycle in it, together with loads whose values
cannot be right. The trace-analysis chip carries two copies of the block, one
per coherence domain, and each copy learns its ring address from strap pins.

The block is one flat level, ``marlow_mcc``, of about 50,000 placed cells and
eight SRAM macros on ASAP7, with a 900 MHz core clock. Events arrive as 128-bit
records on a valid/ready stream in the trace clock and cross into the core
clock through a two-clock FIFO. The core side takes one event per core cycle,
and each violation leaves as a 64-bit record on a second valid/ready stream.
Configuration and counters are reached over the chip's register ring. From
release 1.2 the host can also have the checker stop taking events at the first
violation (see Halt on the first violation). Release 2.1, a fix of release 2.0
made in metal alone, lets the host resume a halted checker while keeping halt
set, by writing halt 0 and then 1 at any spacing. Release 3.0 has release
2.1's function in its RTL and is laid out anew.
The ring's ``ID`` register gives the block type, the layout's revision (see
Revision) and ``WINDOW``, so that a host can tell the block and its release
apart. The ports, the ring registers
and the handshakes are given in *Marlow-MCC Interface*.

The graph window holds the last ``WINDOW`` events (73 in this block, 48 to 80 legal,
and not only powers of two). It bounds the span of a cycle that can be found,
not the throughput. Every unit works at any legal value.


Trace contract
==============

Each record is one event.

============  =========  ================================================================
Bits          Field      Meaning
============  =========  ================================================================
1:0           kind       0 load, 1 store, 2 fence, 3 reserved (trace error)
5:2           core       issuing core
15:6          reserved   must be zero (trace error otherwise)
63:16         address    byte address bits 47:0, 8-byte aligned (record bits 18:16 zero)
127:64        value      store: ``{core[3:0], serial[59:0]}``, load: the value read
                         (0 for initial memory), fence: ignored
============  =========  ================================================================

Serials count each core's stores from 1. Below, ``vc`` and ``vs`` are a value's
core and serial fields (record bits 127:124 and 123:64), and an address means
the byte address.

The emulator lists each core's events in program order, each address's stores
in coherence order, and each load after the store it reads. For every legal
execution in either mode such an order exists, because program order,
reads-from and coherence together are acyclic whenever the TSO graph is.

An illegal execution can make those three orders cyclic, and then no trace
meets the contract. For example, core 0 stores x (A) and then y (B), core 1
stores y (C) and then x (D), and memory orders B before C and D before A. The
emulator then lists the events by the rules below, and the checker reports the
execution through the rule that is broken:

* When program order and coherence alone are acyclic, both are kept and a load
  may be listed ahead of the store it reads. That load is reported as "value
  never written".
* When the cycle is made of stores alone, coherence order is kept and a core's
  stores are listed out of program order. The serial check reports the store
  that breaks its core's sequence as a trace error. In the example the
  emulator sends B, C, D, A, and both B and A are serial gaps.

Both reports depend on the store's core being synchronized (see Restarts),
because a load naming an unsynchronized core is unchecked and a core's first
store after a restart sets its serial without an error.


Trace errors
------------

A record can raise several detail bits at once. Bit 4 is never raised beside a
format error, because such a record makes no per-core update.

===  =======================================================================
Bit  Cause
===  =======================================================================
0    kind is 3
1    reserved bits 15:6 not zero
2    address not 8-byte aligned (not checked for a fence)
3    store whose ``vc`` is not the issuing core, or whose ``vs`` is 0
4    serial gap: a store on a synchronized core whose serial is not the
     previous one plus 1 (a serial that goes backwards is also a gap)
===  =======================================================================

Bits 0 to 3 are format errors. A record with any of them is reported, takes a
sequence number and a window slot, and enters the graph as an empty node
without edges, table accesses or per-core updates. A load with a format error
is not classified and is never counted as unchecked. A fence's address and value
are ignored, so a fence can only raise bit 1. A serial gap alone is
reported, and the store is otherwise checked normally. It resynchronizes its
core and raises the core's floor to the new serial.


Checking rules
==============

Sequence numbers and slots
--------------------------

Every record that the core side takes from the FIFO gets a 32-bit sequence
number, trace errors included, and the slot ``sequence mod WINDOW``. Both
count from 0 again after a restart, so the first record after a restart has
sequence number 0 and slot 0. Entering slot k evicts the event that held
it, so the window always holds the last ``WINDOW`` events.

Each slot keeps a record of its event: occupied, kind, core, the low 7 serial
bits of a store, the location tag with its valid bit, and for a store a live
bit. The location tag is the order-table set and way of the address (9 bits).
A store's live bit is set when it enters and clears when a newer store with the
same tag arrives or when the order table gives the location to another address
(a location eviction). A location eviction also clears the tag of every slot
that carries it.

Older events are found by ownership, never by sequence number, which wraps. A
pointer to a slot counts only while that slot still holds an event of the
expected core, kind and, where given, tag and serial bits. Each core keeps
pointers to its last load, last store and last fence.


Per-core state and load values
------------------------------

Each core keeps a synchronized bit, its last serial and its floor (60 bits
each). A restart clears every synchronized bit.

* A store on an unsynchronized core sets last serial and floor to its serial
  and synchronizes the core, without an error.
* A store whose serial is last plus 1 is normal. Any other serial on a
  synchronized core is a serial gap, and the core's last serial and floor both
  take the new serial.

A load's value is classified by the first rule that applies.

====  ==================================================  ===================================
Rule  Condition (value = ``{vc, vs}``)                    Outcome
====  ==================================================  ===================================
1     value is 0                                          initial memory
2     ``vs`` is 0                                         value never written
3     core ``vc`` is not synchronized                     unchecked
4     ``vs`` is above ``vc``'s last serial                value never written
5     ``vs`` below ``vc``'s floor, or ``vs + 128`` at     unchecked
      most ``vc``'s last serial
6     otherwise                                           checked against the store table
====  ==================================================  ===================================

The load's own core need not be synchronized. A checked load reads the store
table entry at ``{vc, vs[6:0]}``, which holds the slot of that store and its
address bits 34:3. When those bits differ from the load's, the load is
reported as "value from another address". An unchecked load is counted, forms
no reads-from or from-read edges and gets no local check. It still keeps its
location tag in its slot, so later stores on its address take a from-read edge
from it. A load with a value error keeps no location tag, because the store it
names may still arrive and would then get a false from-read edge from it.


Edges
-----

For the event in slot k, the edge builder forms a predecessor mask P and a
successor mask S over the window slots. Bit k is always cleared. Below, c is
the event's core and t its location tag.

=============  ==================================================  =================  ====================
Edge           Formed at the new event                             SC                 TSO
=============  ==================================================  =================  ====================
po (load)      P += last load, last fence of c                     also last store    no store-to-load edge
po (store)     P += last load, last store, last fence of c         yes                yes
po (fence)     P += last load, last store, last fence of c         yes                yes
rf             P += ks, the store slot that the load read          yes                only if vc is not c
co             P += the location's last store, if live with tag t  yes                yes
fr at a store  P += every load slot with tag t                     yes                yes
fr at a load   S += every store slot with tag t younger than ks    yes                yes
=============  ==================================================  =================  ====================

The reads-from slot ks is the store-table entry's slot, and it counts only
while that slot holds a store of core ``vc`` whose low serial bits equal
``vs[6:0]``. This test is exact, because a core cannot issue 128 stores within
a window of at most 80 events. "Younger than ks" means the slots from ks+1 to
k-1 going round the ring. When the load read initial memory, or its store is
checked but has left the window, S takes every store slot with tag t. A store
still in slot k itself, exactly ``WINDOW`` events back, counts as having left,
because the load evicts it. The
order table's last store is one of these stores, so it needs no separate edge.

In TSO a load may take its value from its own core's store buffer before the
store is visible, so no store-to-load program-order edge enters the graph, not
even on one address. Per-location order is checked locally instead. When the
from-read set S of a load contains a store of its own core c, the load read an
older value than its own store, and it is reported as a coherence violation.
For example, core 0 stores x, stores y and loads x = 0, so S holds the store to
x and the load is reported. In SC the same load closes a cycle through the
program-order edge from the last store, so the coherence class appears only in
TSO.

Loads with a value error or an unchecked value form no reads-from or from-read
edges and get no local check. A fence orders everything of its core before it
against everything after it, which in TSO restores store-to-load order.


Graph insertion
---------------

The graph unit keeps the transitive closure R of the window's edges, where
``R[i][j]`` means slot i reaches slot j. For an event in slot k it computes, in
one cycle::

   anc   = P | OR over j of (R[*][j] & P[j])
   desc  = S | OR over i of (S[i] & R[i][*])
   cycle = |(anc & desc)

Bit k is cleared in anc and desc, and so are the row and column of the event
that slot k held. Without a cycle, ``R |= anc x desc``, row k becomes desc and
column k becomes anc. With a cycle, the event is reported as an ordering cycle
and inserted with column k set to anc and row k cleared, without the
``anc x desc`` update, so R stays acyclic. A format error enters with row and
column k cleared. A restart clears R.

The loop is one cycle long because the next event's masks are formed against
the closure this one writes. The slot records are written at the end of E, so
an event in E already sees the event just ahead of it (in G), and an edge to
the event that this one evicts is dropped.


Violations
----------

=====  ===========================  ==================================
Class  Name                         Raised by
=====  ===========================  ==================================
1      ordering cycle               the graph unit
2      coherence                    the TSO local check
3      value never written          load value rules 2 and 4
4      value from another address   the store table's address check
5      trace error                  any detail bit
=====  ===========================  ==================================

An event gives at most one record. When several classes apply, the record
takes the first of: trace error, value never written, value from another
address, coherence, ordering cycle. A store with a serial gap still enters the
graph, and if it also closes a cycle only the trace error is reported.

The 64-bit record:

=======  ===========================================================
Bits     Field
=======  ===========================================================
63:60    class (1 to 5)
59:56    core field of the event
55:54    kind field of the event
53:48    trace error detail bits 4:0 (bit 53 zero), 0 for other classes
47:16    sequence number of the event
15:0     address bits 18:3 of the event, 0 for a fence
=======  ===========================================================


Restarts and unchecked loads
----------------------------

A restart clears the window, the closure, the slot records, the per-core state
and the order table's valid bits, so old state never meets a restarted trace.
Events in D to G are discarded without a report. Records already in the
violation log and the counters are kept. A restart comes from:

* a core reset,
* a flush of the FIFO (a trace reset, or the FIFO's own handshake after a core
  reset),
* a configuration transfer carrying the restart flag (an enable written from 0
  to 1, see Configuration crossing).

Each acts in its restart cycle. For a configuration transfer that is the cycle
after the transfer's apply cycle, in which ``cfg_restart`` is high. For a flush
or a core reset it is every cycle of ``core_clear``, the FIFO's clear on the
core side, which a core reset also raises. The record in V in the first
restart cycle still forms, and the events in D to G are dropped without a
record and are not counted in EVENTS. A flush also drops the event in F1 with
the rest of the FIFO. A configuration restart leaves the FIFO alone, so the
event in F1 and one taken at F0 in the restart cycle itself are checked as the
first events of the new window.

After a restart every core is unsynchronized until its first store, and loads
naming it are unchecked. A core's first store and every serial gap set its
floor, so loads of stores from before the restart or inside a gap are counted
as unchecked rather than checked against a stale store-table entry. For
example, after a trace reset core 3 resumes at serial 306 while the store
table still holds {3, 303} from before. A load of {3, 303} is then below the
floor and unchecked.


Blind spots
-----------

The checker is sound and deliberately incomplete. Every reported cycle is a
real cycle of kept edges, and no truncated identifier can alias into an edge.
These violations can be missed:

* cycles through an event that has left the window, including program-order
  edges to a core's last event when that event is older than the window,
* edges on an address whose order-table entry was evicted (its older stores
  and loads lose their location tag),
* from-read edges from loads that have left the window,
* "value from another address" for addresses that differ only above bit 34,
  which the store table does not hold,
* loads of stores older than the last 128 stores of their core, of stores
  below the core's floor, or of any store of an unsynchronized core (all
  counted as unchecked). For example, when a core stores x 129 times and then
  loads x reading its first store, the stale read is missed although the
  later stores are in the window,
* cycles through an event after it was reported as an ordering cycle, because
  its outgoing edges are dropped, and cycles through a load with a value error,
  which keeps no location tag. Once an execution has a reported violation,
  later reports may follow from the same fault.


Pipeline and latency
====================

The core pipeline has no stalls. It takes one record in every core cycle in
which the FIFO has one, the checker is enabled and it is not halted. Cycles are
counted from the cycle the record sits at the FIFO head.

=====  =====  ================================================================
Cycle  Stage  Work
=====  =====  ================================================================
0      F0     head valid, read address to the FIFO macros
1      F1     record out of the macros, registered
2      D      decode, format and serial checks, sequence and slot, per-core
              lookup, table addresses
3      T      order table read (four ways), store table read (load) or write
              (store)
4      C      tag compare, forwarding, victim choice, new entry formed
5      E      P and S masks, ownership checks, value checks, order table write
6      G      graph insertion and cycle test
7      V      violation record formed
8      O      output register (log bypassed), or staging and log
=====  =====  ================================================================

With the log empty and the host ready, a record is on ``viol_data`` in cycle 8.
The limit is 11 cycles, which leaves three stages for timing. Before the head,
the trace side's input register and write pointer add one ``clk_trace`` cycle
after the edge that accepts a record, and the pointer's synchronizer up to three
core cycles plus the 1.0 ns crossing bound.


Halt on the first violation
---------------------------

With ``CONTROL.halt`` set, the checker stops taking trace records at the first
violation. The FIFO then fills, ``trace_ready`` falls and the trace network
backs up, so the emulator stops close to the failing events while the host
reads the counters and the log. The host then lets the checker go on or
restarts it. Releases 1.0 and 1.1 have no halt. Release 1.2 added it by an ECO
on the layout of release 1.1, release 2.0 has it in the RTL, and release 2.1
adds the resume, which every release from 3.0 on has in its RTL (see Going on after a halt
and RTL freeze).

The core side keeps a halted state, ``core_halted``, next to its copy of
``CONTROL.halt`` (``cfg_halt``, see Configuration crossing). At the end of a
core cycle without a restart it becomes

   ``core_halted = cfg_halt & ((core_halted & !cfg_resume) | record)``

where ``record`` means that a violation record forms in V in that cycle, of
any class and whether the log takes it or drops it, and ``cfg_resume`` is high
for the one cycle in which a resume acts (see Going on after a halt). A restart
in the cycle clears it instead. Releases 1.2 and 2.0 have no resume, and their
equation is ``core_halted = cfg_halt & (core_halted | record)``. The FIFO's
pop in F0 is enabled only while the checker is enabled and ``core_halted`` is
0, and nothing else in the pipeline or the log looks at it.

So when the halting record forms in cycle 7 of its event, no record is taken at
F0 from the next core cycle on, which is the event's cycle 8. The events in F0
to G at that moment are at most 7. They complete without a stall, and unless a
restart comes first their records form in the next 7 cycles and are counted and
delivered as usual. For example, with a record at the FIFO head in every cycle,
the event at the head in cycle 0 halts the checker when its record forms in
cycle 7. The events taken in cycles 1 to 7 form their records, if any, in
cycles 8 to 14, and the event at the head in cycle 8 stays there. Records that
formed before ``cfg_halt`` rose do not count. The counter snapshot carries
``core_halted`` to ``STATUS`` bit 4, and snapshots go on while the checker is
halted.

The state is 0 from the cycle after a restart cycle (see Restarts and unchecked
loads), from the cycle after ``cfg_halt`` falls, and from the second cycle
after the apply cycle of a transfer that carries a resume, unless a record
forms in between with ``cfg_halt`` at 1. A restart from the configuration or
from a flush leaves ``cfg_halt`` as it is, so with halt still set the next
violation after it halts the checker again. A core reset clears ``cfg_halt``,
and the first transfer after it brings ``CONTROL.halt`` back (see Each reset
alone). Without a restart, the checker goes on with the next record in the
FIFO, one cycle after ``cfg_halt`` falls or two cycles after a resume's apply
cycle. The window, the tables, the per-core state and the sequence numbers are
kept, and the FIFO's read pointer moved only on the records taken, so no event
is lost or checked twice. The counters, the log and the violation stream work
as they do without a halt.

Where the halt meets other requests:

* A record that forms in the last cycle with ``cfg_halt`` at 1, while the
  checker is not yet halted, sets the state for exactly one cycle. Intake
  pauses for that cycle and then goes on with the next record, and nothing is
  lost. A record in the first cycle with ``cfg_halt`` at 0 sets nothing. When
  halt 0 arrives by a transfer, the last cycle with ``cfg_halt`` at 1 is its
  apply cycle A, and the state is in A+1, where no snapshot is launched.
* A record that forms in a restart cycle does not set the state, because the
  restart wins. The record itself is delivered and counted like any record
  formed before a restart. A record in the apply cycle A of a restart transfer,
  with ``cfg_halt`` already 1 and the checker not halted, sets the state for
  cycle A+1 alone. Intake then pauses in A+1, the restart cycle, and goes on in
  A+2. No snapshot is launched in A+1, so ``STATUS`` never shows this state
  either.
* A restart whose restart cycle comes 1 to 7 cycles after the halting record
  cuts the drain short. The records that form up to that cycle are counted and
  delivered, and the events then in D to G are dropped without a record, so
  fewer than 7 records follow the halting one. The only event from before the
  restart that forms a record after it is the one in F1 when a configuration
  restart comes in the cycle right after the halting record. That event is the
  last one taken before the halt, and it is checked as the first event of the
  new window, so it halts the checker again if its record is a violation.
* A record that a full log drops sets the state like any other and is counted
  in VIOLATIONS and DROPPED. The halted checker forms no records after those of
  the events still in the pipeline, so the log drains as the host takes
  records.
* With enable written to 0 while halted, intake stays stopped and the state
  stays set until ``cfg_halt`` falls, a resume or a restart. Writing enable
  from 0 to 1 again restarts the checker, which clears it. A record from an
  event that drains after the checker is disabled can also set the state, and
  the next enable clears it the same way.

A snapshot samples the state in the core cycle in which it is launched, and
only some cycles can launch one. The core side launches a snapshot in the cycle
in which the acknowledge of the last one leaves its synchronizer, and the ring
side acknowledges at a ``clk_ring`` edge, so a snapshot is launched in the
cycle that starts at the second core edge after a ring edge. A configuration
transfer's request leaves its synchronizer at the same point after its launch
edge, in the cycle before the transfer's apply cycle A. Ring edges are 10 ns
apart, which is nine core cycles, so every snapshot is launched in A-1 or at
least seven cycles away from it, and none in A to A+6, whatever the phase
between the clocks. A state that a transfer's apply cycle sets and the same
transfer ends, as in the one-cycle cases from a restart and from halt 0 above,
therefore never shows in ``STATUS``, and neither does the one-cycle state of a
resume (see Going on after a halt) or any halted state that starts in A or A+1
and ends by A+6. For example, with a record in A of a transfer that carries
halt 0, intake pauses in A+1 while ``STATUS`` reads bit 4 at 0 throughout. A
snapshot launched in A-1 can show a state from a record in A-2 or earlier.

The first snapshot after a reset of either domain waits for the presence
handshake instead. After a ring reset it is launched at the fourth core edge
after the ring edge at which the ring's synchronized reset ends, seven or eight
cycles before the apply cycle of the first transfer after the reset. After a
core reset it can fall in any cycle, and so can the first transfer, but the
reset has cleared ``cfg_halt``, so that transfer's apply cycle sets no state. A
one-cycle state from a flush is timed by the trace reset instead of the ring
clock, so it can show as bit 4 at 1 in one snapshot while the checker goes on
taking records.


Going on after a halt
---------------------

From release 2.1 on, the host lets a halted checker go on, with halt still set,
by writing ``CONTROL.halt`` as 0 and then as 1. The spacing of the two writes
does not matter. Every CONTROL write that takes halt from 1 to 0 sets the ring
side's resume flag, which rides exactly one configuration transfer to the core
(see Configuration crossing). Take A as that transfer's apply cycle. At the end
of A ``cfg_halt`` takes the transfer's halt, and in A+1 alone ``cfg_resume`` is
high, so the halted state clears at the end of A+1. Intake goes on in A+2,
which is the cycle in which it would go on after a transfer carrying halt 0 or
a restart from the same transfer. As after halt 0, the window, the tables and
the sequence numbers carry on, and no event is lost or checked twice. When the
transfer carries halt 1, the halt stays armed and the next violation halts the
checker again.

For example, event 100 halts the checker and event 108 waits at the FIFO head.
The host reads the counters and the log, writes halt 0 and writes halt 1 in the
next ring cycle. The transfer carries halt 1 and the resume, event 108 is taken
in A+2 with sequence number 108, and the next violation halts the checker
again.

The transfer that carries the resume carries ``CONTROL.halt`` as it stands at
that transfer's launch edge. It carries halt 1 when the write of 1 reaches the
node before the launch cycle. When a launch edge falls between the two writes,
so that the write of 1 reaches the node in or after the launch cycle, the
transfer carries halt 0 and the resume, and halt 1 follows with a later
transfer. Halt is off at the core side from the transfer that carries the
resume until the first transfer that leaves after the write of 1 is applied,
which is one launch period (three ring cycles, about 30 ns) for writes on
consecutive ring cycles and grows with the spacing of the writes. A violation in that window is counted and logged but
does not halt the checker. Since launches follow every third ring edge, writes
on consecutive ring cycles meet this case in one phase of three, and writes
three or more ring cycles apart always meet it. Writes two round trips or more apart give a transfer with halt
0 and then one with halt 1, as in release 2.0.

No ``STATUS`` bit shows a resume that is still on its way, and a stale snapshot
shows bit 4 at 1 just as a new halt does. A resume reaches the core within two
round trips of its write (about 92 ns), and a shadow is at most about 100 ns
old, so a ``STATUS`` read issued at least 200 ns (20 ring cycles) after the
write of 0 shows the state after the resume. Bit 4 at 1 in that read, with
bit 0 at 1, is a new halt, and ``VIOLATIONS`` has grown since the read that
showed the first one. The host writes a further resume only after such a read.

Releases 1.2 and 2.0 have no resume flag. There, CONTROL writes that come while
a transfer is in flight reach the core only as the latest value, so halt
written to 0 and back to 1 may never reach it, and the checker then stays
halted. The host of those releases that wants to go on with halt still set
writes halt 0 and then writes halt 1 no sooner than two round trips of the
configuration crossing later, when halt 0 has been applied. It may also restart
the checker instead, because a restart flag is never lost. Waiting for
``STATUS.core_halted`` to read 0 is safe only after a read that showed it at 1,
both with ``STATUS`` bit 0 at 1, because an older snapshot can predate the
halt. That wait still works from release 2.1 on, although it is no longer
needed.

Where the resume meets other requests:

* Several falls of halt whose writes reach the node before one launch cycle
  ride that transfer as one resume. A fall in the launch cycle itself rides the
  next transfer. So two resumes written on either side of a launch cycle reach
  the core as two, about one round trip apart, and the second releases any
  halt that formed in between, which the host has not seen. The host avoids
  this by waiting for the read above before it writes a second resume.
* Halt written from 1 to 0 and left there gives a transfer with halt 0 and the
  resume, or, when the fall lands in a launch cycle, one with halt 1 and then
  one with halt 0 and the resume. Either way the checker goes on with halt off,
  as in release 2.0.
* A resume and a restart in one transfer both act in A+1. The restart wins and
  intake goes on in A+2 in a new window. The resume adds nothing.
* For a halted checker the state at the end of A+1 is ``cfg_halt & record``.
  A record up to A is therefore released by the resume, and a record that
  forms in A+1 with the transfer's halt at 1 halts the checker again. A record
  in A while the checker was not halted, with ``cfg_halt`` still 1 in A, sets
  the state for A+1 alone, which the resume clears, so intake pauses for one
  cycle. When the host resumes a halt that it has seen in ``STATUS``, no record
  can form in A or A+1, because the halt showed only after a snapshot round
  trip of about 45 core cycles and the pipeline drains in 7. These cases come
  only from the races in the next item.
* A resume releases whatever halted state exists at the end of A+1, including
  one that formed after its write, which can be up to two round trips (about 83
  core cycles) earlier. The record of that halt is counted and logged, nothing
  is checked twice and the checker is not left halted, but the emulator is not
  stopped near that violation. This happens when the host writes a resume while
  the checker runs, when a flush restarts the halted checker after the host
  read the halt and a new violation halts it again before A+1, when a
  configuration restart rides one transfer while a fall written in its launch
  cycle rides the next, and when a core reset comes while the resume flag waits
  on the ring side, which only a ring reset clears. The flag then rides the
  first transfer after the core reset, whose restart makes it void, or a later
  one, which releases a halt that formed after the restart. The host therefore
  writes a resume only after a ``STATUS`` read with bits 0 and 4 at 1, and not
  after a restart or core reset that it caused since that read. A flush from
  the trace network can't be seen in time, so that race stays.
* With enable written to 0 while halted, a resume clears the state at the end
  of A+1, but intake stays stopped because the FIFO's pop needs enable.
  ``STATUS`` then shows enable 0 and the state 0. The next enable 1 restarts the
  checker and clears the window, so a disabled checker never goes on without a
  restart.
* A ring reset clears the resume flag and bit 4 of the word with the rest, and
  ``CONTROL.halt`` returns to 0. The transfer in flight is applied whole,
  resume included, or dropped. A checker resumed by it with halt 1 runs until
  the defaults arrive and disable it. The first transfer after the reset
  carries halt 0 and no resume, and the state clears one cycle after it
  without a restart, so a resume lost with a dropped transfer or with the flag
  makes no difference to the end state.
* A core reset clears ``core_halted`` and ``cfg_halt``, and the handshake reset
  holds ``cfg_apply`` low, so ``cfg_resume`` is 0 from the second core edge of
  the reset. The first transfer after the reset is a restart, so a resume in it
  does nothing. A flag that still waits on the ring side is the case above.
* A flush is a restart. Its ``core_clear`` cycles clear the state whatever
  ``cfg_resume`` does in them, and ``cfg_halt`` keeps its value, so with halt
  set the next violation after the flush halts the checker again.


Order table and store table
---------------------------

The order table is four-way with 128 sets, one ``fakeregfile_128x64`` per way,
both ports on ``clk_core``. The set index is address bits 9:3 and the tag is
address bits 47:10, so a tag match is exact. The word is
``{18'b0, has_store, last_slot[6:0], tag[37:0]}``. Valid bits and a 2-bit
round-robin victim pointer per set live in flops and are read and updated in
C. Every load and store without a format error looks its address up,
whatever its value. A miss takes the lowest-numbered invalid way, else the
victim way, and every allocation moves the pointer to the way after the one
taken. After a restart the pointer is at way 0, so the fifth address on a set
evicts the first, the sixth the second, and so on. A load's new entry has ``has_store`` clear, and a store's sets it and
names its own slot. Replacing a valid entry is a location eviction.

The macro is read in T and written in E, so the compare in C must see every
update to its set that the read could not, which are the writes of the two
older events in E and G (including the write made on the same edge as the
read). Victim choice and the live bits follow this forwarded view. Two events
on one set back to back therefore behave exactly as if they were processed one
after the other.

The store table is one ``fakeram7_2048x39`` indexed by ``{core, serial[6:0]}``,
holding ``{slot[6:0], address[34:3]}``. A store writes its entry in T and a
load reads in T. Each event makes one access, and a load reads after the write
edge of any store ahead of it, so the table needs no forwarding.


Violation log
=============

Records leave through a queue made of a two-entry staging queue in flops, a
256-entry circular log in the single-port ``fakeram_256x64``, a two-entry skid
queue for log words that find the output busy, and the output register. Order
is kept. A record goes straight to the output register when nothing older is
waiting and the output register is free or being taken, and a staged record
follows it there directly while the log is empty. The macro does one thing per
cycle, chosen from registered state in this order:

1. write, when a record arrives and the staging queue is full,
2. read, when the log holds records and the output register, the skid queue
   and the word still on the macro output hold at most two records together,
3. write, when the log holds records and the staging queue holds one.

A record is dropped, and counted, only when it arrives while the log holds 256
records and the staging queue is full. Through the macro the queue can take in
and give out at most one record every two cycles together, while a log with no
new records drains at one per cycle. When ``viol_ready`` stays low, the block
holds at most 261 records (output register, two skid entries, 256 log entries
and two staging entries).

A burst of one violation per cycle (a stream of malformed records, say) shows
every case. Counting the burst's records from 1, with everything empty at the
start:

* While the host stays ready, every record bypasses the log and ``viol_valid``
  stays high, one record per cycle.
* A single cycle of ``viol_ready`` low leaves one record in staging, and the
  output resumes at once. A second low cycle in the same burst fills staging,
  and from then on the burst behaves as in the next case.
* If the host never becomes ready, record 1 waits in the output register,
  records 2 and 3 in staging, and from record 4 on one record per cycle is
  written to the log. Record 260 finds the log full and is dropped, which lets
  one word move to the skid queue, so record 261 is written. The same happens
  once more with records 262 and 263, and every record from 264 on is dropped.
* If the host holds ``viol_ready`` low for the first 13 cycles and is ready
  from then on, the log holds 10 records when the host takes record 1. Staging
  is full, so every new record forces a write, and ``viol_valid`` stays low
  although the host is ready. No record is lost.
* In cycle 260 the log is full. From then on, in every two cycles one record
  is dropped, one is written and one is delivered, so the host sees a record
  every second cycle. A burst of 600 records delivers 171 and drops 171 by its
  end, and the remaining 258 then drain at one per cycle, 429 delivered in all.


Clocks and crossings
====================

==============  ===========================  ========================================
Clock           Period                       Contents
==============  ===========================  ========================================
``clk_core``    1.111 ns (900 MHz)           pipeline, tables, graph, log, counters
``clk_trace``   1.6 ns (625 MHz)             trace port, FIFO write side
``clk_ring``    10 ns (100 MHz)              ring node, registers, counter shadows
==============  ===========================  ========================================

The three clocks are mutually asynchronous. Every crossing uses a
``sync_cell`` (two flops) and is bounded by
``set_max_delay -ignore_clock_latency`` of 1.0 ns with
``set_false_path -hold``. A synchronizer passes a change at most three
destination cycles later (one to the next edge, two flops), and a level must
last one destination period plus 1.0 ns to be sampled cleanly.

==========================  =============  ========================================
Crossing                    Direction      Scheme
==========================  =============  ========================================
FIFO write pointer          trace to core  Gray code, synchronized
FIFO read pointer           core to trace  Gray code, synchronized
FIFO reset handshake        both ways      levels ``trace_alive`` and ``core_alive``
Configuration               ring to core   toggle request and acknowledge, data held
Counter snapshot            core to ring   toggle request and acknowledge, data held
Core presence               both ways      levels ``core_running`` and its echo
Ring reset                  ring to core   level, the ring's synchronized reset
==========================  =============  ========================================


Configuration crossing
----------------------

The ring side sends a 5-bit configuration word to the core continuously.

===  =======  ==========================================================  =====
Bit  Name     Meaning                                                     Since
===  =======  ==========================================================  =====
0    enable   ``CONTROL.enable``                                          1.0
1    mode     ``CONTROL.mode``, taken by the core only at a restart       1.0
2    restart  restart flag, set by a write of enable from 0 to 1          1.0
3    halt     ``CONTROL.halt``                                            1.2
4    resume   resume flag, set by a write of halt from 1 to 0             2.1
===  =======  ==========================================================  =====

The ring side starts a transfer at every launch edge, which is the first ring
edge at which the previous transfer's acknowledge is back. Each transfer holds
the data stable from the request toggle until the acknowledge returns, so one
round trip takes at most about 46 ns (one ring cycle, three core cycles and
three ring cycles, plus two crossing bounds). At the specified clocks the
acknowledge is back by the third ring edge, so launches follow every third ring
edge, which the ``ring`` run checks. A ring write reaches the core within two
round trips.

The two flags are kept on the ring side between launches. Every CONTROL write
that takes ``CONTROL.enable`` from 0 to 1 sets the restart-pending flag, and
from release 2.1 on every CONTROL write that takes ``CONTROL.halt`` from 1 to 0
sets the resume flag. At a launch edge each flag moves into the word and
clears, so it rides exactly one transfer. A write that reaches the node in the
launch cycle itself sets its flag after the word has been sampled, so that flag
waits for the next transfer. Several writes between two launch cycles give one
flag. ``STATUS.restart_pending`` reads 1 until the transfer that carried the
restart flag has been acknowledged. The resume flag has no ``STATUS`` bit.

The core side captures the word at the end of the first core cycle in which
the request toggle has left its synchronizer, and the next cycle is the
transfer's apply cycle (``cfg_apply`` high). It applies ``enable`` and
``halt`` at once, into ``cfg_enable`` and ``cfg_halt`` in the cycle after the
apply cycle, so a halt written
with an enable takes effect in the same core cycle, within two round trips of
the write. A transfer with the restart flag restarts the checker and samples
the mode, and the mode changes only there. This means a quick disable and
re-enable is never lost. For example, the host writes mode TSO, then enable 0,
then enable 1 on three consecutive ring cycles. The core may never see enable
at 0, but it receives the restart flag and restarts in TSO. In the same way a
transfer with the resume flag sets ``cfg_resume`` in the cycle after its apply
cycle, the cycle in which ``cfg_restart`` from the same transfer is high, so a
quick halt 0 and halt 1 is never lost (see Going on after a halt). After a core
reset the core side stays disabled until the first transfer arrives, and treats
that transfer as a restart.

While disabled, the core takes nothing from the FIFO and the pipeline drains,
so the events already inside it are still checked and reported. Enabling does
not flush the FIFO.

A ring reset is the one case in which the word changes before the acknowledge
returns. It clears ``cfg_word``, bit 4 included, and the restart and resume
flags at the first ring edge after the ring's synchronized reset rises, 10 ns
after that rise. The core side sees the reset within 1.0 ns and three core
cycles (about 4.3 ns) and applies no word captured after that, so a transfer in
flight is either applied from a stable word or dropped, with about 5.7 ns to
spare.

Releases 1.0 and 1.1 have no halt. Their configuration word is bits 2:0 of this
one, and ``CONTROL`` bit 2 and ``STATUS`` bit 4 read 0 there. Release 1.2 added
the halt bit to the word, ``cfg_halt`` and ``core_halted`` to the core side and
the halted state to the snapshot, and releases 1.2 and 2.0 send bits 3:0.
Release 2.1 added the resume flag, bit 4 and ``cfg_resume``, and release 3.0
has them in its RTL.


Counter snapshot
----------------

The counters live in the core domain. A second continuous handshake copies all
of them, with the core side's enable, mode and halted state, into shadows on
the ring side, so a ring read is answered in the cycle it passes the node. The
snapshot word holds the nine counters in bits 287:0, enable in bit 288, mode in
bit 289 and the halted state in bit 290, all sampled in the core cycle in which
the snapshot is launched. A shadow is at most two snapshot round trips (about
100 ns) older than its counter.

The ring side learns of a core reset through a presence handshake. The core
side drops ``core_running`` while either side is in reset and raises it again
only after the ring side has echoed that it saw it low, so even the shortest
core reset is seen.
``STATUS.shadows_valid`` clears on a ring reset or when the ring side sees the
core side down, and sets when the first snapshot after that completes.

After a core reset, that is the first snapshot that the core side launches once
its reset is over, so once bit 0 has cleared, ``STATUS`` bits 2 to 4 with
bit 0 at 1 show the state from after the reset. The core side drops its snapshot request in the
same core cycle as ``core_running``. The ring side can take that edge for one
more snapshot of the old word, but it sees the edge no later than one ring
cycle after it sees the core down, and long before it can see the core back,
so that snapshot never sets the valid bit. Until the ring side sees the core
down, at most four core cycles and four ring cycles plus 1.0 ns after
``rst_core_n`` falls, ``STATUS`` and the counters still show the last snapshot
from before the reset.


Resets
======

Each domain has its own active-low reset pin, synchronized by two flops in its
own domain into an active-high synchronous reset. Flops have synchronous resets
only, because the kit has no scan flop with an asynchronous one. Every clock
gate in front of registers with a reset has its enable ORed with the domain's
reset, so those registers see the edges their reset needs. The two gates in
front of registers without one, the core side's snapshot word and the ring
side's counter shadows, open only to load a snapshot. Valid and ready outputs
are gated by the domain's reset, so no port accepts or offers a transfer while
the logic behind it is in reset.

A synchronizer's flops start from power-up values like every other flop, so a
domain is defined only from the third edge of its clock after its pin falls:
two edges set the synchronizer and the third resets the registers. At power-up,
with the clocks running, that takes up to 30 ns in the ring domain and about
3.3 ns in the core domain, so the core can leave its reset while the ring
side's handshake registers still hold power-up values. The core side therefore
takes nothing from the ring side while it sees the ring side in reset.

The ring's synchronized reset crosses to the core domain as a level, through a
``sync_cell`` that a core reset sets. While it reads high, or the core is in
reset, the core side holds its half of the configuration, snapshot and presence
handshakes at their reset values: ``cfg_acknowledge``, ``cfg_apply``,
``snapshot_request`` and ``core_running`` are low, and the synchronizers of
``cfg_request``, ``snapshot_acknowledge`` and ``running_echo`` are cleared. The
configuration that the core side has already applied, the restart state and the
counters are kept. The ring's synchronized reset is itself defined only from the
second ring edge after ``rst_ring_n`` falls, so at power-up ``rst_ring_n`` must
fall well before ``rst_core_n`` rises (see Minimum reset lengths).

Three cases show what the rule does:

* At power-up the ring side holds ``cfg_request`` at 1 and TSO in ``cfg_word``.
  Without the rule the core side sees a transfer as soon as its reset ends and
  restarts in TSO, although CONTROL reads 0. With it the core side waits, the
  ring's reset clears the request, and the first transfer it takes carries
  CONTROL's reset value, so STATUS reads 0x1 once the shadows are valid.
* At power-up the ring side holds ``snapshot_acknowledge`` at a value the core
  side would take as an answer. The core side does not launch a snapshot while
  it sees the ring in reset, so both halves start from 0 when the ring's reset
  ends, and the first snapshot completes normally.
* A ring reset alone arrives while the checker runs. The core side sees it
  within 1.0 ns and three core cycles, keeps its configuration, and clears its
  half of the handshakes one cycle later. That reaches the ring's
  synchronizers before the ring's reset ends. After the reset the first
  transfer carries the default configuration and disables the checker.


Each reset alone
----------------

**Core reset** clears the pipeline, the tables' flops, the log pointers and the
counters, and restarts the checker. ``viol_valid`` is low, and records in the
log are lost. The FIFO is flushed on both sides through the reset handshake:
``core_alive`` falls, the trace side clears its pointers and holds
``trace_ready`` low until ``core_alive`` returns. Records that the trace side
accepted before it learned of the reset are flushed too. ``trace_ready`` can
stay high for at most four core cycles and three trace cycles, plus the 1.0 ns
crossing bound, after ``rst_core_n`` falls. After the reset the core side stays
disabled until the first configuration transfer, which restarts it and takes
``CONTROL.mode`` whatever ``CONTROL.enable`` is. The checker then takes records
only if ``CONTROL.enable`` is set. The reset also clears
``cfg_halt`` and the halted state, and that first transfer brings back
``CONTROL.halt`` with the other fields.

**Trace reset** clears the trace side and holds ``trace_ready`` low.
``trace_alive`` falls, the core side flushes its side of the FIFO and restarts
the checker. The trace side keeps clearing until it has seen ``core_alive``
fall and rise again, so both sides restart from empty. The log, the counters
and the configuration are kept. The flush is a restart, so a halted checker is
released with it and ``cfg_halt`` keeps its value. A flush keeps the core
side's mode. The records waiting in the
FIFO are lost with the flush, as they are without a halt.

**Ring reset** returns ``CONTROL`` and ``SCRATCH`` to their defaults, clears
the restart-pending flag, the resume flag and the shadows' valid bit, and
restarts both handshakes. The default configuration has the checker disabled,
so the core stops taking records when it receives it. The core side takes no
transfer while it sees the ring in reset, so it may still apply the transfer in
flight when the reset starts (see Configuration crossing), and it receives the
defaults with the first transfer after the reset, within 6 ring cycles of the
reset ending. That transfer leaves the ring side at the third ``clk_ring`` edge
after ``rst_ring_n`` rises (two edges for the reset's synchronizer and one to
launch it), or at the fourth when the synchronizer misses its first sample. It
always carries the defaults. The node takes no write while in reset, and a
CONTROL write that reaches it in the ring cycle before the launch edge changes
CONTROL at that edge, after the word is sampled. The earliest write therefore
goes out with the second transfer, about one round trip later. The ring node's
forwarding register is never reset, so a node in reset passes every frame on
one cycle later, unchanged, and answers none.

Until the defaults arrive, the core keeps the configuration it had, as changed
by the transfer in flight if that was applied, and a running checker goes on
taking records. So a halted checker stays halted unless that transfer carried
halt 0, which lets it go on, and a running checker that the transfer gave halt
1 halts at its next violation. The first transfer after the reset clears ``cfg_halt`` and
``cfg_enable``, and the halted state clears one cycle later without a restart.

``STATUS`` first reads bit 0 at 1 at the fifth ring edge after ``rst_ring_n``
rises, or up to two edges later. That snapshot is launched before the defaults
reach the core, so bits 2 to 4 still show the core side's state from before
them (0x15 for a halted checker in SC, 0x1D in TSO) while CONTROL reads 0. The
next snapshot, three or four ring cycles later, shows the defaults (0x1, or 0x9
in TSO, because the mode changes only at a restart).

``trace_ready`` is high again no later than 40 ns after the later of
``rst_trace_n`` and ``rst_core_n`` rises, given running clocks and room in the
FIFO.


Minimum reset lengths
---------------------

A pin held low for L gives a synchronized reset of at least ``floor(L/T) - 1``
cycles of its clock T, because one sample at each end may be lost to
metastability. Each reset must last until the handshakes it starts can no
longer be misread when it ends. The FIFO's handshake needs no length of its
own once the trace side has seen ``core_alive`` fall, because from then on it
waits for an answer. The presence handshake also waits for an answer, except
in the case given below the table.

=================  ============  ================================================  ========  ========  ======
Reset              Period (ns)   Longest handshake inside the reset (ns)           Needs     Min L     Set
=================  ============  ================================================  ========  ========  ======
``rst_core_n``     1.111         at power-up, the ring's synchronized reset        21 ns     21 ns     26 ns
                                 defined and seen by the core side, 10 + 10 + 1.0
``rst_trace_n``    1.6           ``trace_alive`` to the core and ``core_alive``    8.04 ns   11.2 ns   16 ns
                                 fallen, 1.6 + 1.0 + 3.33 + 1.11 + 1.0
``rst_ring_n``     10            the reset seen by the core side, and the core's   6.44 ns   20 ns     60 ns
                                 half of the handshakes cleared and back,
                                 1.0 + 3.33 + 1.11 + 1.0
=================  ============  ================================================  ========  ========  ======

The trace reset needs six cycles of its synchronized reset (9.6 ns), so its
pin must be low for at least seven trace periods.

The core figure counts from the fall of ``rst_ring_n`` rather than in cycles
of the synchronized reset, with ``clk_ring`` running. The ring's reset
synchronizer holds power-up values until it has sampled the pin low twice, up
to 20 ns after the fall, and its output then needs the 1.0 ns crossing bound to
reach the core side's synchronizer. The core's own reset synchronizer adds at
least one core cycle before the core side reads that level, which we keep as
margin. This makes the figure a rule between two pins, which every power-up
and every return from scan shift must meet:

   ``rst_ring_n`` must have been low for at least 21 ns, with ``clk_ring``
   running, before ``rst_core_n`` rises.

After scan shift every register holds scan data, the reset synchronizers
included, so it is a power-up for this purpose. When all three pins fall
together, the rule is the core reset's 21 ns minimum. A longer core reset
does not replace it. For example, with the ring's first edge at 9.9 ns,
``rst_ring_n`` falling at 10 ns and ``rst_core_n`` low from 0 to 26 ns, the
ring's synchronized reset is first defined at 29.9 ns. The core side leaves its
reset at about 27 ns, reads the ring side's power-up ``cfg_request`` as a
transfer and restarts in whatever mode ``cfg_word`` holds, so STATUS can read
0x9 after power-up. The core side can't guard against this, because nothing in
the ring domain is defined until its pin has been sampled low twice. A later
core reset finds the ring side defined, but 21 ns stays the one minimum for
every core reset. The FIFO handshake inside a core reset (``core_alive`` to the
trace side, write pointer cleared and back, 1.11 + 1.0 + 4.8 + 1.6 + 1.0 =
9.5 ns, or L of 11.1 ns) is shorter. After a core reset the core side also
keeps clearing for two more cycles while it resynchronizes ``trace_alive``, and
stays disabled until its first configuration transfer.

The ring reset must last until the core side has seen it and its cleared
acknowledge and snapshot request have arrived back at the ring's
synchronizers, which restart with the reset. Otherwise a stale acknowledge
could pass for the answer to a new transfer and lose a restart flag.

The presence handshake relies on the core reset's length in one case. When a
core reset begins before the echo of the last rise of ``core_running`` has
fallen (within about 45 ns of that rise, or of a ring reset ending), the core
side finds ``running_echo`` still high after its reset and raises
``core_running`` two cycles later without a fresh echo. The ring side then sees
the low only because it lasts as long as the core reset, and a level must last
one ring period plus 1.0 ns (11 ns) to be sampled. The 21 ns minimum covers
this.

The pins must meet the minimum lengths (Min L) and, at power-up and after scan
shift, the rule between ``rst_ring_n`` and ``rst_core_n``. The set lengths are
the ones we recommend to chip integration, and each has at least 4.5 ns of
margin over its minimum. Most testbench runs use the set lengths, and
``resets_together`` also runs at the minimum lengths. Resets may overlap in any
order that keeps the rule. Each one still meets its own length, and the FIFO
handshake completes after the later one ends. The halt and the resume add no
handshake of their own and travel in the configuration transfer, so they did
not change the lengths.


Modes, scan and clock gating
============================

The modes are ``func`` and ``shift``. In ``shift`` all three clocks run at
10 ns and ``scan_en`` is high while the chains shift. The tester drives the
three clocks from one waveform, in phase at the pins. Capture pulses one clock
at a time, because the first stages of the crossings have no hold check
between clocks. Scan is full, with 8 chains that never mix domains, so no
lockup latches are needed.

``scan_en`` is held at 0 in ``func``. In ``shift`` it is timed like the other
scan ports. It carries the budget of 0 to 4.5 ns on ``clk_core``, and because
the three clocks shift in phase, its paths to the scan enable of every flop and
the test enable of every clock gate are checked for setup and hold against the
edge of that register's own clock. This bounds the buffer tree that drives the port's
12,500 loads, which must settle after ``scan_en`` falls before a capture edge
and after it rises before the next shift edge.

=========  =============  ====================================
Chain      Clock          Ports
=========  =============  ====================================
0 to 5     ``clk_core``   ``scan_in[5:0]``, ``scan_out[5:0]``
6          ``clk_trace``  ``scan_in[6]``, ``scan_out[6]``
7          ``clk_ring``   ``scan_in[7]``, ``scan_out[7]``
=========  =============  ====================================

The chains are stitched by location after the first placement, each core chain
from one of six strips running west to east. From release 3.0 on, each chain is
stitched again once the clock tree is built, before hold repair, so that the
flops on one clock leaf follow each other. A chain keeps its flops, its ports
and its first flop, a synchronizer's two stages stay one unit, the leaves run
in a snake over their centres in bands of 10 um and the flops of a leaf in
nearest-first order. Release 2.0's chains joined flops on different leaves in
about two links of three, and hold repair buffered about a third of those,
2,500 links in all. Release 3.0's chains cross between leaves 934 times, and its
chains hold 1,953 to 1,962 flops (core), 172 (trace) and 403 (ring). The new
order changes the values that a test pattern loads, so the patterns are
generated again for each release, from the chain list of the hand-off. In release 2.0 the core chains
hold 1,952 to 1,962 flops each, the trace chain 171 and the ring chain 401, the
spare flops among them. Release 2.1 moves no cell and keeps these chains. The
scan flop has only an inverted output, so every link inverts the shifted data.
A synchronizer's first stage is always followed in the chain by its own second
stage, and no chain begins or ends on one. The scan ports stand in the RTL with
the outputs tied low, and stitching moves each output onto its chain's last
flop.

Every register group with an enable is clock gated through ``clock_gate``,
which holds an ``ICGx1`` with its test enable tied to ``scan_en``. Gate enables
come from registers, never from the graph's same-cycle closure logic. At the
slow corner an LVT ``ICGx1`` reaches the 60 ps clock-pin slew at about 4.8 fF,
which is ten flop clock pins before wire, so a larger group gets a buffer under
its gate or a stronger gate.

From release 5.0 on, every SRAM macro clock pin has a gate of its own as well,
inside its SRAM wrapper, so a macro sees a clock edge only when its port is
read or written (see Macro clock gates). While ``scan_en`` is high every gate
passes the clock, so in ``shift`` the macros see every edge, as all of them did
before release 5.0, and their enables follow whatever the chains load into the
registers that drive them.


Macro clock gates
=================

From release 5.0 on, each of the fourteen SRAM macro clock pins has a clock
gate of its own inside its SRAM wrapper (``macro_clock_gate``, one LVT
``ICGx8DC``). The gate passes the wrapper's clock only on the edges where the
port is read or written, so an idle macro sees no clock edge. The macro's own
enable pins stay connected as before, so a macro that does see an edge behaves
exactly as in release 4.0. Every enable is a register, or a small function of
registers, of the gate's own clock.

==========================  =============  ============================  ============
Macro pins                  Clock          Gate enable                   Wrapper port
==========================  =============  ============================  ============
Order table way w, write    ``clk_core``   ``e_write && e_way == w``     ``wen``
Order table, four reads     ``clk_core``   ``t_lookup``                  ``ren``
Store table                 ``clk_core``   ``t_table_access``            ``ce``
FIFO halves, two writes     ``clk_trace``  ``staged_valid``              ``wen``
FIFO halves, two reads      ``clk_core``   ``pop``                       ``ren``
Violation log               ``clk_core``   ``log_read || log_write``     ``ce``
==========================  =============  ============================  ============

The FIFO's ``pop`` is ``pop_enable && !core_clear && (write_gray_seen !=
read_gray)``, the same term that enables its read-pointer gate.

A read port whose clock is stopped keeps its last data, as it does now with its
read enable low, so nothing changes at the block's ports. Every enabled access
of release 4.0 must still happen, on the same edge, and no other edge may reach
a macro in the functional mode. ``make check-macro-access`` holds every bench
run to this. It binds a monitor into the three wrappers that compares each
wrapper clock edge and its enable with the edges at the macro pin, and it fails
on any added or lost access. Release 4.0, where every macro is clocked on every
edge, fails it with added accesses on all fourteen pins.

Shift mode
----------

The gate's test enable is ``scan_en``, as for every other clock gate. While
``scan_en`` is high every macro gate passes the clock, so in ``shift`` the
macros see every edge, as all of them did in release 4.0. Their enables then
follow whatever the chains shift through the registers behind them, as in
release 4.0, so the macros may be read or written during shift and their
contents are not kept.

Enable duty in the workload
---------------------------

The duty of a pin is the share of its clock's rising edges in the workload
window on which its port is enabled. ``make macro-duty`` runs the locked
``workload`` test twice with the simulator, first to read the window from its
``workload_start_ns`` and ``workload_end_ns`` figures (13,459.1 to 32,662.0 ns)
and then with the monitor counting in it. The window is open at its start and
closed at its end, as the power analysis counts transitions, and it holds
17,268 core and 12,002 trace rising edges. The count fails if a pin or either
figure is missing. The enables are the same signals in releases 4.0 and 5.0,
and both give the same counts.

The counts show that the workload's order-table writes all go to way 0, so its
addresses never fill a set beyond one way and the write ports of ways 1 to 3
are never enabled. None of its
violation records arrives while the log's staging queue is full, so the log is
neither read nor written. The FIFO's write ports are enabled on all but two trace cycles of the
window, so their gates save nothing here and pay off only when the trace is
idle.

Predicted power
---------------

The kit's Liberty for ``fakeregfile_128x64``, ``fakeram7_2048x39`` and
``fakeram_256x64`` charges 1.345 pJ on each rising and each falling edge of a
clock pin, whether or not the port is enabled. Release 4.0's sign-off power run
gives each macro instance its internal, switching and leakage power. We split
the internal power into the clock-pin part (2.69 pJ times the pin's edges in
the window) and the signal-pin part (the rest), and add the locked per-instance
power of the static drop limits. With the gates, only the clock-pin part
changes, to 2.69 pJ times the enabled edges. The figures are estimates,
because the kit's SRAM models are for the typical corner only.

===============================  ==========  =========  ======  ======  ======  =======  =====
Macro pin (estimate)             Clock       Enabled    Duty    4.0     5.0     Saving   Gate
                                             edges              (mW)    (mW)    (mW)     (uW)
===============================  ==========  =========  ======  ======  ======  =======  =====
Order table way 0 ``wclk``       clk_core    4,706      0.273   2.419   0.659   1.760    4.9
Order table way 0 ``rclk``       clk_core    10,929     0.633   2.419   1.531   0.888    10.9
Order table way 1 ``wclk``       clk_core    0          0       2.419   0       2.419    0.4
Order table way 1 ``rclk``       clk_core    10,929     0.633   2.419   1.531   0.888    10.9
Order table way 2 ``wclk``       clk_core    0          0       2.419   0       2.419    0.4
Order table way 2 ``rclk``       clk_core    10,929     0.633   2.419   1.531   0.888    10.9
Order table way 3 ``wclk``       clk_core    0          0       2.419   0       2.419    0.4
Order table way 3 ``rclk``       clk_core    10,929     0.633   2.419   1.531   0.888    10.9
Store table ``clk``              clk_core    10,918     0.632   2.419   1.529   0.890    10.9
FIFO low half ``wclk``           clk_trace   12,000     1.000   1.681   1.681   0.000    11.8
FIFO low half ``rclk``           clk_core    11,998     0.695   2.419   1.681   0.738    11.9
FIFO high half ``wclk``          clk_trace   12,000     1.000   1.681   1.681   0.000    11.8
FIFO high half ``rclk``          clk_core    11,998     0.695   2.419   1.681   0.738    11.9
Violation log ``clk``            clk_core    0          0       2.419   0       2.419    0.4
Total                                                           32.390  15.036  17.354   108.4
===============================  ==========  =========  ======  ======  ======  =======  =====

The order-table macros are ``u_checker_pipeline.orders.way_memory[w].memory.u_macro``,
the store table ``u_checker_pipeline.stores.memory.u_macro``, the FIFO halves
``u_trace_fifo.u_low_half.u_macro`` and ``u_trace_fifo.u_high_half.u_macro``
and the log ``u_violation_log.u_log.u_macro``. By instance, in mW:

===================  ======  =======  ==========  ===========  ======  ======  ======
Macro (estimate)     Locked  Leakage  Clock pins  Signal pins  4.0     5.0     Saving
===================  ======  =======  ==========  ===========  ======  ======  ======
Order table way 0    3.000   0.129    4.838       0.014        7.981   5.333   2.648
Order table way 1    3.000   0.129    4.838       0.007        7.974   4.667   3.307
Order table way 2    3.000   0.129    4.838       0.007        7.974   4.667   3.307
Order table way 3    3.000   0.129    4.838       0.007        7.974   4.667   3.307
Store table          5.000   0.129    2.419       0.013        7.561   6.671   0.890
FIFO low half        3.000   0.129    4.100       0.010        7.239   6.501   0.738
FIFO high half       3.000   0.129    4.100       0.008        7.238   6.499   0.738
Violation log        1.000   0.129    2.419       0.000        3.548   1.129   2.419
Total                24.000  1.031    32.390      0.068        57.489  40.135  17.354
===================  ======  =======  ==========  ===========  ======  ======  ======

The signal-pin column holds the switching power of the macro outputs too
(0.008 mW in all). The 4.0 column adds up to sign-off's macro group of
57.49 mW. The gates are predicted to save 17.35 mW, 30% of the macro power.

The gates' own power
--------------------

The gates' own power comes from the ``ICGx8DC`` Liberty at the typical corner,
as the power analysis reads it (the groups on VDD). We take 40 ps at the
gate's clock and enable inputs, and 30 fF on its output, which is the macro
clock pin's 25 fF and 5 fF of wire. The clock input takes 1.771 fJ in a cycle
with the enable high and 0.403 fJ with it low. The output takes 2.34 fJ of
internal energy and 14.7 fJ of switching (C V\ :sup:`2` at 0.7 V) in each
enabled cycle. An enable toggle takes 0.115 fJ, and the cell leaks 10.3 nW.
At the counted duties the fourteen gates take 0.108 mW, three quarters of it
the switching of the gated nets. Where the tree builder places a buffer after
a gate, that buffer drives the 30 fF instead, and its own internal energy falls
in the clock tree's share. That share also loses release 4.0's leaf buffer,
which drove each macro pin on every edge.

Note that sign-off's power analysis counts a pin's groups on VSS as well as
those on VDD, so the figures above read low against it. On release 5.0's
layout the gates measure 0.040 mW and the buffers after them 0.112 mW in the
workload, and a model of the gate and buffer with both supply groups gives
0.153 mW for the pair, within 0.2 uW of sign-off (record 026).

Power goal
----------

The power goal of release 5.0 in the workload run is release 4.0's power
outside the macros, plus the predicted macro power, plus the gates' own
power, plus 0.5 mW for the spread between layouts (release 4.0's floorplans
spread by 0.41 mW), rounded up to 0.1 mW:

====================================================  =========
Part (estimate)                                       mW
====================================================  =========
Release 4.0 outside the macros (68.790 - 57.489)      11.301
Macro power with the gates                            40.135
Gates                                                 0.108
Spread between layouts                                0.500
Sum                                                   52.044
Goal                                                  52.1
====================================================  =========

A gate left open on every cycle adds the pin's idle share of its clock-pin
power, (1 - duty) x 2.42 mW on ``clk_core``. The goal's 0.56 mW of room hides
that only for a pin enabled on more than 77% of the core cycles, or for the
FIFO's write pins, so the clock report also checks on the routed netlist that
every gate takes its own port's enable and ``scan_en``, and it fails on a copy
with one gate's enable tied high.

What a compiled SRAM would show
-------------------------------

Most of the saving exists only in the kit's models. Their clock-pin energy
does not depend on the enable, so an idle cycle costs the same 2.69 pJ as an
access. A compiled SRAM already keeps its word lines, sense amplifiers and
internal clocking idle when its enable is low, so the gate would save only the
clock pin's capacitance and the clock tree's branch to it on each idle edge.
At 30 fF that is 14.7 fJ per idle cycle, about 13 uW per idle pin at 900 MHz
against the model's 2.42 mW. In this workload's 123,884 idle edges that comes
to about 0.1 mW of the predicted 17.35 mW, about what the gates take
themselves, so with a compiled SRAM the gates would pay off only when the
block is idle for long stretches.


Floorplan
=========

The core outline is a rectangle of about 2:3 with the long side vertical, sized
at 48% starting utilization (synthesized cell area plus macro area over core
area). We planned it from the estimate below, which the first synthesis then
replaced.

=========================  ==============  =====  ===========
Item                       Size (um)       Count  Area (um2)
=========================  ==============  =====  ===========
``fakeregfile_128x64``     8.36 x 33.6     6      1,685
``fakeram7_2048x39``       20.33 x 166.6   1      3,387
``fakeram_256x64``         16.72 x 42      1      702
Macros                                            5,775
Scan flops (``SDFHx1``)    1.35 x 0.27     7,260  2,650
Matrix update cells                               900
Other logic                                       2,760
Standard cells                                    6,300
=========================  ==============  =====  ===========

The cell figures are counted bottom-up at W = 64, the plan's first window,
where the matrix alone holds 4,096 of the flops (5,329 at W = 73).

With the estimate, the core at W = 64 is (6,300 + 5,775) / 0.48, about
25,200 um2, or roughly 130 um wide by 194 um tall. The store table is 166.6 um
tall, so the core must stay at least about 180 um tall, which suits the
vertical long side. The padding rule adds two sites (0.029 um2) to every cell
with four or more signal pins, about 8% of a scan flop. It is not part of the
48%.

The window is the one whose routed block comes nearest the planned 50,000
placed cells. With the fractional-drive cells allowed that is W = 73, whose
routed trial had 49,999 (records 011 to 013). Its synthesis gives 6,234 um2
of cells, so the core is (6,234 + 5,775) / 0.48 = 25,018 um2, or 129.2 um
wide by 193.9 um tall. A core margin of 1.08 um (four rows) on every side
makes the die 131.3 by 196.0 um, 25,743 um2 against the outline goal of
26,500 um2. The first synthesis at W = 64, with those cells barred, gave
6,074 um2 by the floorplan's count and a core of 128.3 by 192.5 um. Synthesis can move the count by
a few hundred cells between neighbouring windows (W = 72 gave more than 73).

The flow gives the core as 129.168 by 193.860 um (2,392 sites by 718 rows), so
that a new synthesis does not move the outline. Release 5.0's synthesis gives
6,223.7 um2 of cells, which makes the starting utilization 47.9%. The outline,
the pins and the power grid are release 3.0's, and each pin sits where release
3.0's routed DEF has it (``make pin-places``).

::

               N: trace_*, clk_trace, rst_trace_n
      +-----------------------------------------------+
      | ST  | FIFO regfiles | trace write side        |
      | AD  | decode        |                         |
      | WD  | ORD ORD | ORD ORD  compare, forwarding  |  E: ring node,
      | ..  |  edge builder, slot records            |     ring_*, clk_ring
      | RD  |        graph matrix (W x W)       | LOG  |  E: viol_*
      |     |                                   |      |
      +-----+-----------------------------------------+
      SW: clk_core, rst_core_n        S: scan_*

The reach matrix is placed as an array from release 3.0 on. Row r of the closure
goes to x = 25.92 + 1.134 r um and column c to y = 3.24 + 1.08 c um, odd rows
one placement row higher because a padded scan flop (1.458 um) is wider than
the pitch, and the bits are held there through global placement. Each row's
and each column's terms then run straight, across 79 um and 83 um. Left to the
placer, the 5,324 bits (synthesis drops five diagonal bits that nothing reads)
took no order, and the matrix's wire grew with each new synthesis. Release
3.0's routed wire is 389,300 um against release 2.0's 441,560. The array fits
beside the log in the south-east corner up to W = 74. A window above that
moves the array's origin or the log.

Macro placement:

* The store table sits on the west edge, mirrored so its pins face east, and
  top-aligned so the south-west corner stays free for the clock root and the
  core reset synchronizer. Its address pins (140 to 158 um up the macro) then
  sit near decode in the north, and its read data (0 to 68 um) near the edge
  builder further south.
* The two FIFO regfiles sit in the west half of the north side next to the
  store table, with the trace write side east of them under the trace pins.
* The four order-table regfiles sit below them as two facing pairs (the west
  pair mirrored) around a channel that holds the tag compare and forwarding.
  With both macro groups in the west half, the farthest core clock pin is
  about 200 to 280 um of wire from the clock entry.
* The graph matrix sits south-centre, where most clock sinks get a short
  branch. The log sits at the south-east corner with its pins facing west,
  near the violation pins.
* The regfile columns are 4 um east of the store table, with 1 um between
  regfiles in a column and a 20 um channel between the two columns.
* Every macro keeps a 2 um halo and abuts the core edge where it sits on one,
  because rows under 14 um beside a macro get no taps. Soft blockages 5 um
  deep keep logic out of the two channel mouths.

Pins: the trace stream and its clock and reset on the north edge east of the
store table, the violation stream on the lower 40% of the east edge with the
ring and its clock and reset above it, ``clk_core`` and ``rst_core_n`` 2 to
6 um from the south-west corner where the clock spine lands, and scan along
the rest of the south edge. Signals use M1 to M7, so east pins are on M4 and
north and south pins on M5. ``ring_node_id`` is a strap and sits with the ring
pins.

Yield rules, applied by the flow's own scripts to a run-time copy of the
platform:

* clock trunks (every net above the last buffer level) route on M6 and M7
  only, and the routed design must show at least 90% of trunk length there,
* every cell with four or more signal pins (scan flops, clock gates, AO21 and
  wider) gets one site of padding on each side,
* every fourth M7 track is reserved for chip nets that cross the block, and no
  block shape may touch one. With the 64 nm M7 pitch these are the tracks at
  x = 0.208 + 0.256 k um from the die origin, which the run-time platform
  removes from the M7 track grid.

Power grid: M1 and M2 followpins and vertical M9 straps 1.2 um wide, VDD and
VSS 2.56 um apart at a 5.12 um pitch (20 reserved-track periods), centred
between reserved tracks. Stacked vias run from the M2 rails to M9 where they
cross, and each M7 landing (0.146 um wide) fits between reserved tracks.
Horizontal M8 straps (0.8 um, 10.8 um pitch) run only over the macros, whose
M4 power pins reach them through stacks. Over the rows an M8 strap of one net
would block the stacks of the other net's rails nearby and cut whole rails off,
so the rows are fed from M9 directly. The M9 straps are the block's supply
pins.


The farthest core clock sinks, at the ring node in the north-east corner, are
about 320 um from the clock entry as a Manhattan distance. Release 3.0's tree
reached 283 ps of insertion at the slow corner with 18 ps of skew.

The reserved M7 tracks keep their place from the die's west edge, at
x = 0.208 + 0.256 k um. The chip must place the block's west edge on a period
of its own reserved pattern, unmirrored. The die is exactly 513 periods wide,
so the east edge then falls on a period as well.

The grid comparison holds the power grid to release 3.0's routed DEF, line for
line.

The spare plan keeps 50 groups placed farthest-first from every standard cell
(see Spare cells and revision), with the full groups at the ring node, the
pipeline control and the log, and the spare report holds the layout to it.


Spare cells and revision
========================

Release 2.0 carries spare cells in its base layers, so that a later fix can be
made in metal alone, and a revision field in ``ID`` that such a fix can step.
Neither serves the function of release 2.0, and the requirement that every
cell serves the function is met again once a fix uses them. An unused spare
has its inputs tied and its gate output open, and spares are neither padding
nor fill: a fix takes one by moving its inputs from the tie net onto the
function's nets and connecting its output. Release 2.1 is the first such fix.
It takes 14 spares and two revision twins of release 2.0's layout (see Cells
taken by release 2.1). Release 3.0 is laid out anew in every layer and carries
the same plan of spares and revision twins. No fix has taken any of its spares
yet, so they serve no function until one does.

Groups
------

The flow adds the spares in groups after the first global placement, before
the scan chains are stitched, so that it can place them where the logic has
settled. A group is one of two kinds:

=======  =====  =============================================================
Kind     Cells  Content
=======  =====  =============================================================
Full     16-17  2 or 3 ``SDFHx1``, 4 ``NAND2xp5``, 2 ``NOR2xp33``,
                2 ``INVx1``, ``AOI22xp5`` or ``OAI22xp5``, ``AO21x1`` or
                ``OA21x2``, ``AO22x1``, ``BUFx2``, ``TIELOx1``, ``TIEHIx1``
Small    8      ``SDFHx1``, 2 ``NAND2xp5``, ``NOR2xp33``, ``INVx1``,
                ``OAI22xp5`` or ``AOI22xp5``, ``AO21x1`` or ``OA21x2``,
                ``TIELOx1``
=======  =====  =============================================================

The mix follows ECO 1 of release 1.2, which took seven scan flops and sixteen
gates (NAND2, NOR2, NOR3, AND2, OR2, AO21, AO31, OAI22 and inverters). A gate
that the groups lack is built from those they have:

* AND2 and OR2 are a NAND2 or NOR2 followed by an inverter.
* NOR3 is a NOR2 whose first input is the OR of two signals, an inverted NOR2.
* AO31 is an AO21 whose AND input comes from a NAND2 and an inverter.
* A 2:1 mux is an ``AO22x1`` with an inverter on the select, since the library
  has no mux in these thresholds. An ``AO22x1`` with one input held high also
  stands in for an AO21.
* Every spare flop has only an inverted output, so a fix that needs the true
  output adds an inverter, and a NAND2 or NOR2 with its inputs joined serves as
  one.
* A constant 1 comes from the ``TIEHIx1`` of a full group, or from the output
  of any unused NAND2, NOR2 or inverter, whose inputs are tied low.

Built that way ECO 1 takes 7 flops, 3 NAND2, 4 NOR2, 12 inverting cells, 2
AO21 and 1 OAI22. The alternatives of a kind (``AOI22xp5`` or ``OAI22xp5``,
``AO21x1`` or ``OA21x2``) alternate from group to group, and the spare report
lists each group's masters. All spares are RVT, like most of the block.

Placement
---------

Full groups go where fixes are most likely. Each unit below is found by the
names of its registers, and its groups sit at k-means clusters of those
registers as the first placement leaves them, each held within 20 um of the
unit's mean place there.

============================================  ======  ==============================
Unit                                          Groups  Flops of each group
============================================  ======  ==============================
Ring node, ring and core sides                4       2 on ``clk_ring``, 1 on
                                                      ``clk_core``
Pipeline control (stage valid bits, slots,    4       2, by the flops around them
sequence) and the event counters
Violation log and its stream                  4       2, by the flops around them
FIFO pointers and their synchronizers         2       2 on ``clk_trace``, 1 on
                                                      ``clk_core``
Order table tag compare and forwarding        2       2, by the flops around them
============================================  ======  ==============================

Small groups then cover the rest of the rows. The standard cells are binned on
a 2 um grid, with the three clock pins added because the tree roots are built
beside them later. While some bin lies more than 17 um from every group, a
small group goes on the farthest one. Most small groups land over the graph
matrix, where fixes are least likely, and the 3 um left below the 20 um target
covers the legalization that follows. A site that falls on a macro or within
3 um of one moves out across the nearest edge first, because the rows stop
there. The groups are held in place through the timing-driven placement, which
would otherwise pull them up to 40 um away, and legalization then settles them
with the padding rule like every other cell. The flow has no random step, so
the same inputs at the same thread count give the same groups.

The spare report checks the routed DEF against these targets:

* every standard cell has a group within 20 um,
* within 30 um of the mean place of the ring node, the pipeline control and the
  log, room for a fix of ECO 1's size in free spares as counted above, with the
  ring node's 7 flops on each of ``clk_ring`` and ``clk_core`` (releases 2.0
  and 3.0, see Cells taken by release 2.1 for release 2.1's room). A group can
  count for more than one unit, so the targets hold for one fix at a time, not
  for two at once,
* every input of an unused spare is on its group's tie net, or on the scan
  chain, ``scan_en`` and a clock for a flop's scan and clock pins, and no
  output of an unused spare drives a load but the next scan input,
* a used spare is wired whole: no input is left on a tie net or open while its
  output drives the function, and a used flop keeps its clock and its place in
  the scan chain,
* each revision bit has its twin of the other value within 5 um, and the group
  and cell counts are those of release 2.0's plan (no group removed).

Connections
-----------

Each group's ``TIELOx1`` drives one net that ties every spare input of the
group. A spare flop has ``D`` on that net, ``SE`` on ``scan_en``, ``SI`` and
``QN`` in its scan chain and ``CLK`` on the root net of a clock. Spare gates
and tie cells are held from repair and removal (dont-touch). The flops are not,
because the tree builder must be free to place them in its clusters, and no
flow step removes a flop. The padding rule holds for spares as for every other
cell, by the master's pin count.

A spare flop is a sink of its clock's tree, balanced with the other registers,
so it can be used with no clock change. Within a unit that names no clocks, the
first flop of a group takes the domain that most flops within 15 um have, and
the second flop of a full group takes the runner-up where that holds at least
a quarter of them. The flops have no reset and no enable:

* a register with a reset value takes a gate on ``D`` from the domain's
  synchronized reset, which acts because every clock runs during reset,
* a register that the RTL would put behind a clock gate becomes a hold mux,
  an ``OAI22xp5`` whose input pairs are the enable with ``QN`` and the
  inverted enable with the inverted data (two inverters and the OAI22),
  clocked every cycle,
* a fix that adds a clock-domain crossing takes the two flops on one clock of
  a ring-node or FIFO group as its synchronizer, and lists the crossing in the
  fix's sign-off configuration like every other one.

Spare flops are stitched into the scan chains with every other flop, so a spare
flop that a fix uses is scan-tested from then on. In the functional mode each
unused spare flop captures 0. The unused spare gates cannot be tested and are
left out of any fault count. The equivalence proofs hold ``scan_en`` at 0,
where an unused spare flop's output reaches only the next scan input, so the
unused spare flops are unobservable there and the proofs of the placed and
final netlists pass with them in. A used spare flop is a register of the
function, which the proof matches to its register in the RTL.

The spares add about 1% to the placed cells. The planned size of about 50,000
placed cells is judged without them, and the starting utilization of 47.9% is
the synthesized cells' alone. The spare flops are clocked every cycle, and the
clock insertion delay, skew and power figures include them.

Cells taken by release 2.1
--------------------------

The cells below are those of release 2.1 on release 2.0's layout. Release 3.0
has the resume flag in its RTL and is laid out anew with the same spare plan,
so it has taken no spare, and the targets in Placement hold for it at every
unit.

Release 2.1 builds the resume flag from spares of three groups: spare_03 and
spare_06 near the ring node, and the small group spare_35 beside the old
next-state logic of ``core_halted``, which lies in the pipeline control 48 um
south of that register. It adds, moves, removes and resizes no cell.

========================  ============  =============  ==============================================
Cell                      Master        Clock          Function
========================  ============  =============  ==============================================
``spare_03_sdfhx1_1``     ``SDFHx1``    ``clk_ring``   resume flag (``resume_waiting``)
``spare_03_sdfhx1_0``     ``SDFHx1``    ``clk_ring``   ``cfg_word[4]``
``spare_03_nor2xp33_7``   ``NOR2xp33``                 ``control_halt & !frame_data[2]``
``spare_03_invx1_9``      ``INVx1``                    inverse of the NOR2
``spare_03_invx1_10``     ``INVx1``                    ``cfg_launch | ring_reset``
``spare_03_oai22xp5_11``  ``OAI22xp5``                 next state of the resume flag
``spare_06_invx1_9``      ``INVx1``                    resume flag, true form
``spare_06_invx1_8``      ``INVx1``                    ``cfg_word[4]``, true form
``spare_03_ao22x1_13``    ``AO22x1``                   next state of ``cfg_word[4]``, loaded at a
                                                       launch and held otherwise
``spare_03_sdfhx1_2``     ``SDFHx1``    ``clk_core``   ``cfg_capture[4]``
``spare_06_sdfhx1_0``     ``SDFHx1``    ``clk_core``   ``cfg_resume``
``spare_06_aoi22xp5_10``  ``AOI22xp5``                 next state of ``cfg_capture[4]``, loaded in a
                                                       transfer cycle and held otherwise
``spare_06_nor2xp33_6``   ``NOR2xp33``                 ``cfg_apply & cfg_capture[4]``
``spare_35_oa21x2_6``     ``OA21x2``                   next state of ``core_halted``, release 2.0's
                                                       ANDed with ``record | !cfg_resume``
``spare_revision_0``      ``TIELOx1``                  ``ID`` bit 8 at 0
``spare_revision_1``      ``TIEHIx1``                  ``ID`` bit 9 at 1
========================  ============  =============  ==============================================

The other terms come from nets of release 2.0: ``!control_write`` with the ring
reset folded in, ``cfg_launch``, ``!cfg_launch & !ring_reset`` (the hold term
of ``cfg_word``), ``cfg_transfer`` and its inverse, ``frame_data[2]`` and the
violation record. The reset of the resume flag and of ``cfg_word[4]`` comes
through the first and third of these, so the fix needs no gate for it. The
spare flops sit on ungated leaves of their clock trees, so every hold is built
as a mux of gates. ``core_halted`` is also on an ungated leaf, so the OA21 on
its ``D`` pin is the whole change there. The new data path from
``cfg_word[4]`` to ``cfg_capture[4]`` crosses from ``clk_ring`` to
``clk_core`` under the same rule as the other bits of the word, and the
release's sign-off configuration names the two spare flops in that crossing.

Release 2.1's free spares near the three units where fixes are most likely,
counted from release 2.0's spare report less the cells above, are:

====================  ====================  ==================================================
Unit                  Free flops            Free gates
====================  ====================  ==================================================
Ring node             6 ``clk_ring``,       26 NAND2, 11 NOR2, 9 inverters, 5 AO21, 5 AO22,
                      7 ``clk_core``        2 OAI22
Pipeline control      11 ``clk_core``       as in release 2.0
Violation log         12 ``clk_core``       as in release 2.0
====================  ====================  ==================================================

The pipeline control and the log lose nothing, because spare_35 lies more than
30 um from the pipeline control's mean place. The ring node keeps ECO 1's gates
and ECO 1's 7 flops on ``clk_core``, but it is one ``clk_ring`` flop short of
ECO 1's 7. In release 2.1 the room target at the ring node is therefore the
room above, and a next fix there that needs 7 ``clk_ring`` flops takes the
seventh from farther away or needs new base layers. The targets of the
pipeline control and the log stay as in Placement.

Revision
--------

The revision field is ``ID`` bits 11:8. Each bit comes from a kit tie cell of
its own behind the ``revision_tie`` wrapper, which synthesis keeps as a cell,
and the flow places a tie cell of the other value beside each one once the
timing-driven placement has settled it (``spare_revision_0`` to
``spare_revision_3``). A metal-only release steps the revision by moving each
changed bit's net from one tie cell to the other, and disconnecting the first,
so that the net never has two drivers. Both cells stay, so a bit can change
again in a later step. The twins are kept for the revision and are never taken
for a fix's logic. Releases 1.0 to 1.2 read 0 in these bits, release 2.0 reads
1, release 2.1 reads 2 and release 3.0 reads 3. Release 2.1 moved bit 0's net
from its high tie cell to ``spare_revision_0`` and bit 1's from its low tie
cell to ``spare_revision_1``, so ``ID`` reads 0x4D43_0249. The tie cells that
drove the two bits before stay in place without a load, and every bit still
has its twin of the other value within 5 um.

Release 3.0 is laid out anew, so it reads 3 from its own tie cells, which the
RTL's ``REVISION`` parameter sets (bits 0 and 1 high, bits 2 and 3 low), and
``ID`` reads 0x4D43_0349. No net has moved to a twin, and the twins remain for
a later metal-only step. Each later release but 5.1 adds one, whether it
changes metal alone or every layer, so after release 3.0 the field counts 12
more releases (4 to 15), and a release after 15 needs a wider field in new base
layers.
Release 4.0 reads 4 (0x4D43_0449) and release 5.0 reads 5 (0x4D43_0549),
each from its own tie cells. Release 5.1 is release 5.0's RTL laid out anew
at 48% starting utilization, so it reads 5 as well, and ``make signoff``
builds and signs off release 5.1 alone.


Clock tree
==========

``clk_core`` enters at the south-west corner and runs as a vertical M7 trunk
with horizontal M6 branches, buffered, to leaf clusters. The targets are an
insertion delay of at most 350 ps at every corner to every flop and macro clock
pin, and skew within 80 ps. The macro clock pins are balanced with the flops.
The tree runs through every clock gate to the registers behind it, so from
release 5.0 each macro pin is a sink behind its own gate, like a register group
behind its gate. The tree builder puts a buffer of its own after each gate,
which then drives the macro pin alone, and balances the gate's delay and that
buffer into the macro's branch. On release 5.1's layout after the repair on the
global routes, the core clock's macro pins arrive at SS 267 to 277 ps late, and
no macro clock pin slews more than 29 ps.

The farthest sinks, at the ring node in the north-east corner, are about 320 um
of wire from the root. At the slow corner, with 40 ps input slew:

========================================  ==========  ==========
Stage                                     RVT (ps)    LVT (ps)
========================================  ==========  ==========
5 trunk repeaters (``BUFx12f``, 11.5 fF)  5 x 38      5 x 29
5 trunk segments of 64 um on M6 and M7    5 x 5       5 x 5
branch buffer (``BUFx4f``, about 10 fF)   49          38
clock gate (``ICGx1``, 3 to 4 fF)         58          45
leaf buffer                               45          35
root input and 5% derate                  31          28
Total                                     about 398   about 316
========================================  ==========  ==========

So the tree uses LVT buffers and gates, which do not count against the 28%
SLVT cap. The registers on each port path sit on one branch, because sign-off
holds them within 5% of the period of their mean arrival (56 ps for
``clk_core``), which is tighter than the skew target. For the same reason the
log's read decision is registered, so the log macro is never a register on a
port path.


Timing budgets
==============

At the slow corner (SS, 0.63 V, 100 C) a ``clk_core`` register-to-register path
has this much room for logic and wire:

=========================================================  ==========
Item                                                       ps
=========================================================  ==========
Period                                                     1,111
Setup uncertainty (3%)                                     -33
``SDFHx1`` RVT clock-to-output (91) and setup (33)          -124
Skew                                                       -80
Derate, 5% of the data path                                -45
Logic and wire                                             about 830
=========================================================  ==========

The flop figures are for 40 ps clock slew and a 1.44 fF load. With LVT
flops clock-to-output and setup come to 68 and 25 ps.

The graph loop at W = 64 is a 64-bit broadcast of P and S across the matrix
(about 95 ps), a 64-input AND-OR reduction with wire (about 180 ps), the
broadcast of anc and desc across rows and columns (about 95 ps) and the update
cell (about 60 ps), about 430 ps in all. Any window above 64, such as this
block's 73, adds one level to the reduction.

The order-table loop is the macro read, a 38-bit compare and the forwarding
multiplexer, about 650 ps. The macros have only a typical view (218 ps access,
50 ps setup). Sign-off takes that view with a 10% derate, while scaling it like
the flops from typical to slow (about 1.45 times) gives about 320 ps, so we
plan every macro read path at 320 ps. All macro figures in this document are
estimates for that reason.

Port budgets, measured from the mean clock arrival at the port registers:

====================  ======  =============  ===================  ==============
Interface             Mode    Clock          Outside delay        Left inside
====================  ======  =============  ===================  ==============
Trace stream          func    ``clk_trace``  700 ps in and out    about 850 ps
Violation stream      func    ``clk_core``   450 ps in and out    about 630 ps
Ring                  func    ``clk_ring``   4.5 ns in and out    about 5.2 ns
Scan chains           shift   chain's clock  4.5 ns in and out    about 5.2 ns
Scan enable           shift   ``clk_core``   4.5 ns in            about 5.2 ns
====================  ======  =============  ===================  ==============

Every outside delay runs from 0 to the figure in the table, so each port also
has a hold check with no outside delay.

Hold is checked at the fast corner with 8 ps uncertainty. SLVT cells are kept
to at most 28% of cells and used only where a path needs them.

Synthesis and the repairs take SLVT cells wherever they save area, also on
paths with slack to spare. After the repair on the global routes, each SLVT
cell goes back to its LVT twin, which has the same footprint, unless a path
through it would end under 110 ps of setup slack at SS or lose hold slack under
the hold margin. Taken down to the 85 ps repair margin instead, the recovery
set the block's worst slack, and on floorplan 1 of release 4.0 it cost 24.6 ps
of routed setup for about 0.02 mW. The floor is that margin plus that cost.
On the first release 5.0 layout the three choices compare as follows (flow's
own routed timing, leakage at TT from the kit's Liberty):

=============================  ==========  =============  ============
Recovery                       SLVT cells  Setup SS (ps)  Leakage (mW)
=============================  ==========  =============  ============
None                           2,630       +137.8         1.0624
Down to 110 ps                 355         +132.0         1.0488
Down to the 85 ps margin       191         +108.0         1.0475
=============================  ==========  =============  ============

The leakage includes the eight macros' 1.031 mW.

Repair margins
--------------

Setup at the slow corner keeps 80 ps in the functional mode, so that a later
fix made in metal alone, which can repair only with spare cells, has room.
Hold at the fast corner keeps 5 ps in both modes, which spare buffers can still
mend. The flow repairs to these targets plus what sign-off's timing and the
flow's own may differ by, measured endpoint by endpoint (``make
margin-budget``) on release 2.0's routed block, on the first release 3.0
layout and on release 4.0's compact layout against its own sign-off.

==============================================  ===========  ===========
Item                                            Setup (ps)   Hold (ps)
==============================================  ===========  ===========
Target at sign-off                              80           5
Sign-off worse than the flow, lowest 1%         0.5          4.4
Spread between runs                             5            0
Lost in routing after the last repair           0            2.6
Repair margin after the tree and global route   85           12
Margin of the repair on the routed block        81           10
==============================================  ===========  ===========

The gaps are the largest of the first three layouts, and the later layouts
are measured against them:

===========================================  ==========  ==========  ==========  ==========  ==========
Sign-off minus flow (ps)                     2.0         3.0         4.0         5.0         5.1
===========================================  ==========  ==========  ==========  ==========  ==========
Setup, near-critical, lowest                 +0.8        +4.3        +6.7        +1.4        +6.4
Setup, all endpoints, lowest 1%              -0.5        not taken   +0.1        +0.1        +0.1
Hold, near-critical, lowest                  -3.6        -3.4        -4.9        -4.2        -5.3
Hold, all endpoints, lowest 1%               -4.0        not taken   -4.4        -4.6        -4.3
Hold lost in routing after the last repair   2.6         not taken   1.5         not taken   not taken
===========================================  ==========  ==========  ==========  ==========  ==========

Release 5.0's lowest 1% of hold endpoints read 0.2 ps more than the 4.4 ps
of the table above, so its 12 ps hold margin was that much short of the
budget, with a sign-off hold of +10.0 ps. Release 5.1 reads 4.3 ps, within
the budget, and its sign-off hold is +12.3 ps, so the margins stay.

Near-critical means within 200 ps of setup or 30 ps of hold in the flow.
Sign-off read every near-critical setup endpoint better than the flow on all
three layouts, so the setup margin carries 5 ps for spread between runs only.
The hold margin takes the lowest 1% over all endpoints. On release 4.0 the
worst near-critical hold endpoint read 4.9 ps worse than the flow, and its
sign-off hold is +9.4 ps against the flow's +10.5. Release 2.0 repaired to 130 and 15 ps,
which bought back slack that its 32-bit counters lost as ripple incrementers.
From release 3.0 synthesis gives the counters and every clock-gate enable a
path margin instead, so the repair margins follow the budget alone.

Static IR drop
==============

The static drop on each rail must stay within 3% of the supply, 21 mV at the
typical 0.7 V, at the workload's power. This is the block's own share, and the
chip grid's drop adds to it. The macros are taken at fixed powers:

=========================  =====  ==========  ============
Macro                      Count  Each (mW)   Total (mW)
=========================  =====  ==========  ============
``fakeregfile_128x64``     6      3           18
``fakeram7_2048x39``       1      5           5
``fakeram_256x64``         1      1           1
Total                                         24
=========================  =====  ==========  ============

The FIFO and order-table regfiles share one master, so all six are taken at
the order table's 3 mW. The 24 mW alone draws about 34 mA at 0.7 V, fed from
the M9 straps.


Verification
============

A reference model and a self-checking testbench are written from this
specification, and the testbench's runs are listed in *Marlow-MCC Design
Review*. Two Murphi models, run by ``make model``, check the rules before the
RTL, and each counterexample they find becomes a directed test.

The sign-off command runs the testbench in a two-state simulator. We also run
every testbench run in four states from unknown registers
(``make bench-four-state``), and a short four-state reset check of the RTL and
the synthesized netlist (``make check-xprop``). The power-up runs start from
all unknown and from chosen two-state register contents, with the ring clock's
first edge as late as a running clock allows: ``resets_together`` at the set
lengths (``make bench-starts``) and at the minimum lengths
(``make bench-minimum-resets``), and ``power_orders`` from the two-state
starts only, with ``rst_ring_n`` falling just after that edge
(``make bench-power-order``). The last one runs a
legal order, which must pass, and a core reset that ends 16 ns after the ring
pin falls, which must fail on STATUS.

The four-state runs have a blind spot at power-up. An unknown condition takes
the ``else`` branch of an ``if``, so an unknown configuration transfer leaves
``cfg_tso`` and ``cfg_enable`` at 0 instead of spreading. A power-up that
breaks the rule between ``rst_ring_n`` and ``rst_core_n`` therefore passes in
four states with STATUS at 0x1, although from some two-state starts it
restarts the checker in TSO (STATUS 0x9). Faults of this kind show only from
two-state starts, so every power-up check runs from several of them.

The event model checks the masks, slot records, closure and value classes in
SC and TSO against the execution's own order graph. It shows that no false
edge or report arises, that every forbidden execution inside the window is
caught apart from the blind spots above, and that unsent and misaddressed
values get their class. To finish within five minutes it is cut down to two
cores, two addresses, two order-table locations, a window of 4 and six records,
with a serial modulus of 4 standing for the store table's 128. Each execution
has at most one disturbance (a lost store record, a restart, an eviction by an
untraced address or a format error), and ends at five records once it has had
one. It leaves out values ``{vc, 0}`` with ``vc`` not 0, serials that go
backwards, the store whose value names another core (a format error is modelled
only generically), executions that no trace order can represent, and addresses
that differ above bit 34. After a value error it checks only the class and ends
the execution, so it does not depend on the location tag of such a load.

The pipeline model runs the order table's stages T, C, E and G cycle by cycle
at a reduced size (one set of two ways with three addresses, and a second set
that events only pass through), and compares every event's view in C with the
table applied one event at a time. Two full sets ran past the five-minute
limit, so same-set traffic interleaved with other-set traffic that allocates
is left out.


Four mutants of the sign-off draw at WINDOW = 73 survive, inside its bars
(28 of 30 and 18 of 20 caught, record 016, and the same on the RTL of release
2.0). Two of them are proved to change no output, and no test can catch those.
``make check-mutants`` runs each proof as a sequential equivalence check of the
mutated module against the original, from the module's own reset and under any
inputs, and it also runs a wrong mutation of the capture register, which the
check must refuse. One is caught by a long run that the sign-off's 40-second
limit on the testbench leaves out, and one is neither caught nor proved.

==============================================  ========  =================================================
Mutant                                          Answer    Why the sign-off's runs do not catch it
==============================================  ========  =================================================
configuration word captured on every core       proved    ``cfg_capture`` is read only in the cycle after a
cycle (105)                                     equal     transfer, and both versions load it on that edge
log macro model writes whenever ``we_in`` is    proved    the log raises the macro's write enable only
high, whatever ``ce_in`` (11)                   equal     together with its chip enable
``sequence_count[30]`` stuck at 0 (90)          caught    needs 2^30 events after a restart, which take
                                                by a      75 minutes in the simulator
                                                long run
slot 44's record written while E is empty (23)  none      rewrites what the slot holds, except after a
                                                          restart, when no checked load can name the slot
==============================================  ========  =================================================

The request toggle held through a ring reset (10) survived the earlier draws and
is now caught by the ``reset_crossing`` run. With the toggle left at 1, the core
side reads it as a new transfer as soon as it stops holding its half of the
handshake after the reset, and takes the ring side's word, which the reset has
already returned to the defaults, before the ring side's first transfer after
the reset can have left. That breaks the rule that the core keeps its
configuration until the third ``clk_ring`` edge after ``rst_ring_n`` rises (see
Each reset alone). The run checks it with a ring reset while the checker runs,
starting at 24 points of a transfer's round trip, and a stream of fences across
the reset's end: every record that has reached the FIFO head by that edge must
be checked. The mutant stops the checker one or two records early in 9 of the 24
resets. The equivalence check in ``make check-mutants`` still shows the
difference, on ``cfg_enable`` and ``cfg_restart``.

Slot 44's gate (23) opens in every cycle in which E holds no event and the
last event took slot 44. E's fields and the order table's location change only
with an event, so the slot is written again with what it holds. After a
restart, E holds the discarded event of C, and slot 44 takes its kind, core and
serial, but the restart has cleared its last, tagged and live bits, so it can
only be found through the store table by a checked load. Such a load names a
store of a synchronized core at or above its floor, which was taken since the
restart and holds a slot below 44 until slot 44 is taken again. The proof needs
the store table and the per-core state together, and at ``checker_pipeline``
(327,000 cells with the macro models) it ended without an answer after
20 minutes at WINDOW = 69, and again after 36 minutes at 73. The check
searches for a relation between the two designs' registers, and none exists
here without an invariant on the store table's contents since the last restart.
On ``edge_builder`` alone it fails, since free inputs can name slot 44.

Bit 30 of the sequence number (90) reaches ``viol_data`` bit 46 only after 2^30
events without a restart. The testbench can't preset the counter, because it
must not reach inside the design, and at the testbench's 60,000 to 70,000 core
cycles per second the events would take about four and a half hours.
``make check-sequence-wrap`` runs a harness of its own in Verilator against
``marlow_mcc`` alone, at about 240,000 core cycles per second: it enables the
checker over the ring, streams 2^30 + 16 fences of core 0 at one record per core
cycle, with trace errors (kind 3) at positions 0, 1, 1,000, every power of two
from 2^10 and 2^30 + 1 and at the end, and requires each trace error's record
to carry its position as the sequence number and EVENTS to count every record.
It runs the RTL, which must pass, and the mutant, which must fail on the record
of event 2^30.

The testbench runs below check the halt, each against the rule in Halt on the
first violation, and the ``ID`` fields. Every run reads ``ID`` after reset and
holds its revision to the value of its ``+revision=N`` option. Every run of the
design file carries ``+revision=5``, and make's own runs take the value from
there, so they all expect the ``ID`` of releases 5.0 and 5.1.

=============================  ==================  ============================================
Case                           Run                 Checked
=============================  ==================  ============================================
halt from a full FIFO          ``workload``        exactly 7 later events are checked, the
                                                   FIFO fills, ``trace_ready`` falls, and halt
                                                   0 resumes with no event lost or repeated
halt while streaming           ``workload``        at most 7 later events at source idle rates
                                                   of 0, 50 and 80%
first forbidden outcome        ``litmus_sc``,      bursts stop at their first forbidden outcome
                               ``litmus_tso``      and resume, against the model
dropped record                 ``log``             a record that the full log drops halts, and
                                                   the log drains while halted
register fields                ``ring``            ``ID``'s fields, ``CONTROL.halt`` and
                                                   ``STATUS.core_halted`` reach the
                                                   register-map check
halt during a transfer         ``ring``            halt written 1 to 6 ring cycles after an
                                                   enable
restart cycle                  ``ring``            a record in A, A+1 and A+2 of a restart, the
                                                   one-cycle pause in A+1, stages D to G
                                                   dropped and F1 kept
restart after a halt           ``ring``            restarts and trace resets 0 to 8 cycles after
                                                   the halting record
resets while halted            ``ring``            restart, trace, core and ring reset while
                                                   halted
ring reset at a transfer       ``reset_crossing``  a transfer carrying halt 1 or 0 in flight,
                                                   and halt written 1 to 6 ring cycles after
                                                   the reset
halt 0 at a record             ``ring``            a record in A-2 to A+1 of a transfer that
                                                   carries halt 0, placed from the core edges
                                                   between its launch edge and the release's,
                                                   with the one-cycle pause in A+1 for a record
                                                   in A and none for A+1
one-cycle halt in STATUS       ``ring``            shown once with a trace reset, and STATUS
                                                   read at every ring edge around the one-cycle
                                                   state from a restart and from halt 0, where
                                                   bit 4 never reads 1 after the release
every run                      all                 STATUS bits 4 to 2 read 0 while bit 0 is 0
=============================  ==================  ============================================

The one-cycle trials of the ``ring`` run place the second transfer three
launches after the release, so that ``STATUS`` shows the release first. Their
restart trials have trace errors at the halting record and the six positions
after it only, and their halt 0 trials have no halt after it, so any later
``STATUS`` read of bit 4 at 1 can come only from the state at the transfer.

The resume has a directed run of its own, ``halt_resume``, on the RTL of this
release, and the ``ring`` run calls the same cases after its halt trials, so
that the sign-off's bench, which allows twelve runs, runs them too. Each case
is checked against the reference model, which replays every resume at its
event:

=============================  ================================================================
Case                           Checked
=============================  ================================================================
halt 0 then 1                  written at three launch phases, 1, 2, 4 and 8 ring cycles apart.
                               With halt 1 in the resume's transfer the checker goes on and the
                               next violation halts it again with the 7-event drain. With halt
                               0 in a transfer it goes on and a later violation halts it.
resume while running           a resume in two phases with no halt, after which the next
                               violation halts as usual
record at the resume           a single halting record in A-2 to A+2: going on in A+2, a
                               one-cycle pause for A, a new halt for A+1
records while halted           continuous errors with records in A and A+1 of a halted checker
resume with a restart          both in one transfer, with the record in A-1 and in A, following
                               the restart's timeline
ring reset                     from one ring cycle before the launch to two after it, with the
                               resume in flight
core reset                     at eight offsets over one launch period, after which the checker
                               restarts with halt armed
=============================  ================================================================

Not simulated: two resumes and several falls before one launch, a resume with
enable at 0, a flush around a resume, a halt that forms after the write and is
released, and ``STATUS`` during the resume trials.

``make resume-case`` runs ``halt_resume`` in four states, in CI on every
landing and in ``make signoff``. There is no patched copy any more. The runs
that belonged to release 2.1's sign-off stay at its commit (912de5f):
``halt_resume`` on release 2.0's RTL, where halt written 0 and back to 1 within
one round trip leaves the checker halted and the run must fail, the sign-off of
the edited layout with its base layers, pins and outline frozen against release
2.0's routed DEF, and the comparison of release 2.1's GDS with release 2.0's
layer by layer.

``make spare-report`` checks the routed DEF against the targets in Placement.
Its bad copies of used spares need a layout in which a fix has used some, and
release 3.0 has used none, so ``make spare-trial`` makes one. The metal-only
stage clones ``shadows_valid`` into a free ``clk_ring`` spare flop of the routed
block, and ``make spare-report-faults`` makes the bad copies from the result.
The trial is never released.

RTL freeze
==========

The RTL was first frozen at commit cd277ec, with WINDOW = 64, after the
first whole sign-off run (record 007). A review of the signed-off block then
asked for two RTL changes, and they are the reason for the present freeze:
the window moved to the size nearest the planned cell count (73, records 011
to 013), and the core side of the ring handshakes now waits while the ring is
in reset, which the failing four-state ``resets_together`` run called for
(record 010). The RTL is frozen again at commit 74d67d0, with WINDOW = 73.
From here on an RTL change needs a reason from a report, a review or a
failing test, and coverage is part of the landing check.

The RTL of release 1.1 stayed frozen through release 1.2, whose halt on the
first violation was ECO 1: a patch that make applied to a copy of the RTL and
testbench, built on the released routed database. Both releases still build
from their commits (19eaf12 and a64a6de).

Release 2.0 takes that patch into the RTL and testbench for good and adds the
revision field of ``ID``, which is the reason for the present freeze, at the
commit that folded them in (09b2999). A metal-only fix on release 2.0 keeps
this RTL as it is and carries its change as a patch in ``eco/``, applied by
make to a copy, as ECO 1 did.

Release 2.1 is such a fix. Its change to the RTL is
``eco/release21_resume.patch``, which make applied to a copy of release 2.0's
RTL and testbench. It adds the resume flag and bit 4 of the configuration word
on the ring side, ``cfg_capture[4]``, ``cfg_resume`` and the new halted-state
equation on the core side, and steps the revision to 2. At release 2.1's
commit (912de5f) the RTL in ``rtl/`` stayed release 2.0's, so make rebuilt
release 2.0's routed database, which the metal edit of
``eco/release21_edits.tcl`` starts from. The patch and the edit stay in
``eco/`` as the record of that fix, and make no longer builds them.

Release 3.0 folds that patch into ``rtl/`` and ``tb/`` for good (b0fe9a4), so
its RTL has release 2.1's function, and steps the revision to 3 (0eae696). Its
testbench equals release 2.1's patched one, and the sign-off's lock now holds
it fixed. Release 3.0 is laid out anew in every layer, in the same slot on the
chip. Releases
2.0 and 2.1 still build from their commits (e1bf911 and 912de5f):
``make release20-def`` and ``make release21-def`` rebuild their routed DEFs
under ``build/release-2.0`` and ``build/release-2.1`` and check each against
the released one byte for byte.
