====================
Marlow-MCC Interface
====================

The block has three clock domains, each with its own clock and active-low
reset pin, and three interfaces: the trace stream into the checker, the
violation stream out of it, and a node on the chip's register ring. The
checking rules, the record formats and the reset lengths are in *Marlow-MCC
Specification*.


Ports
=====

The ports appear in the module header in this order. A reset value holds from
the first clock edge after the domain's synchronized reset asserts.

====================  ====  ======  ===============  ====================================================  =================
Port                  Dir   Width   Clock            Meaning                                               Reset value
====================  ====  ======  ===============  ====================================================  =================
``clk_core``          in    1                        core clock, 900 MHz
``rst_core_n``        in    1                        core domain reset, active low, asynchronous
``clk_trace``         in    1                        trace clock, 625 MHz
``rst_trace_n``       in    1                        trace domain reset, active low, asynchronous
``clk_ring``          in    1                        ring clock, 100 MHz
``rst_ring_n``        in    1                        ring domain reset, active low, asynchronous
``trace_valid``       in    1       ``clk_trace``    a record is offered
``trace_ready``       out   1       ``clk_trace``    the block takes the record offered                    0
``trace_data``        in    128     ``clk_trace``    trace record
``viol_valid``        out   1       ``clk_core``     a violation record is offered                         0
``viol_ready``        in    1       ``clk_core``     the host takes the record offered
``viol_data``         out   64      ``clk_core``     violation record                                      0
``ring_in_valid``     in    1       ``clk_ring``     a frame arrives from the previous node
``ring_in_data``      in    48      ``clk_ring``     incoming frame
``ring_out_valid``    out   1       ``clk_ring``     a frame leaves to the next node                       not reset
``ring_out_data``     out   48      ``clk_ring``     outgoing frame                                        not reset
``ring_node_id``      in    6       static           this node's ring address (strap)
``scan_en``           in    1                        scan shift enable and the clock gates' test enable
``scan_in``           in    8       chain's clock    scan chain inputs
``scan_out``          out   8       chain's clock    scan chain outputs                                    0 until stitched
====================  ====  ======  ===============  ====================================================  =================

``ring_out_valid`` and ``ring_out_data`` are never reset. They follow the
ring input one ``clk_ring`` cycle later in every cycle, reset or not, so they
are known one cycle after the ring input is. ``viol_data`` and
``ring_out_data`` carry meaning only while their valid is high. ``scan_en`` is
low in the functional mode. The scan chains and their clocks are listed in the
specification (Modes, scan and clock gating).


Trace stream
============

A record is transferred on every rising ``clk_trace`` edge at which
``trace_valid`` and ``trace_ready`` are both high. ``trace_ready`` comes from a
register and never depends on ``trace_valid`` in the same cycle. The block
makes no assumption about the source holding a record until it is taken.

The trace side accepts one record per ``clk_trace`` cycle while the FIFO has
room. The FIFO holds 128 records. ``trace_ready`` falls when the trace side
counts 128 records waiting, and because the core's read pointer reaches it
late, it can stay low for a few cycles after room has appeared. The core side
drains the FIFO at one record per core cycle while the checker is enabled and
not halted, so then ``trace_ready`` never falls for lack of room at the full
trace rate. While the checker is disabled or halted the FIFO fills and then
holds its records.

``trace_ready`` is low while the trace domain is in reset, while the core
domain is in reset once the trace side has learned of it, and while the FIFO's
reset handshake completes after either reset (at most 40 ns after the later
reset pin rises).


Violation stream
================

A record is transferred on every rising ``clk_core`` edge at which
``viol_valid`` and ``viol_ready`` are both high. Once ``viol_valid`` is high,
it stays high and ``viol_data`` stays stable until the record is taken, except
that a core reset withdraws it. ``viol_valid`` does not depend on
``viol_ready`` in the same cycle. Records leave in the order of their events'
sequence numbers. The host may hold ``viol_ready`` low for any time, and the
log's drop rule then applies (specification, Violation log).

A record reaches ``viol_data`` 8 core cycles after its event was at the FIFO
head when the log is empty and the host ready, and never later than 11 in that
case.


Register ring
=============

Frames are 48 bits.

=======  ==========  ====================================================
Bits     Field       Meaning
=======  ==========  ====================================================
47:46    kind        0 read request, 1 write request, 2 read response,
                     3 write acknowledge
45:40    node        target node
39:32    register    register address
31:0     data        write data, or the value answered
=======  ==========  ====================================================

Every frame with ``ring_in_valid`` high leaves on ``ring_out_*`` exactly one
``clk_ring`` cycle later. A request (kind 0 or 1) whose node equals
``ring_node_id`` leaves in the same cycle as its own answer, with kind 2 for a
read or 3 for a write, the same node and register, and as data the register's
value (for a write, the value the register holds after the write). Every other
frame leaves unchanged, responses addressed to this node included. The node
never holds or drops a frame, so the ring has no backpressure.

While the ring domain is in reset, every frame leaves unchanged one cycle
later and no request is answered. The requester then sees its own request come
back round the ring.


Registers
=========

Every register is 32 bits wide. The access of a field is ``RW`` when the ring
writes it, ``RO`` when the block updates it, and ``fixed`` when it never
changes. A write to a ``RO`` or ``fixed`` field is ignored, and the
acknowledge carries the register's current value. Unlisted addresses read 0
and ignore writes in the same way. The reset value is what a read returns
right after the register's own reset, which is the ring reset for ``CONTROL``,
``STATUS`` and ``SCRATCH`` and the core reset for the counters.

The Since column of the field tables names the release that added a field, and
a field with no entry there is in every release. Before its release a field's
bits are reserved, so they read 0 and ignore writes like the bits around them.

=========  ==============  ======  ============  ================================================
Address    Name            Access  Reset         Content
=========  ==============  ======  ============  ================================================
0x00       ID              fixed   0x4D43_0549   block type, revision and window size
0x01       CONTROL         RW      0x0000_0000   checker enable, mode and halt
0x02       STATUS          RO      0x0000_0000   handshake and core state
0x03       SCRATCH         RW      0x0000_0000   32 bits for ring tests, no effect on the block
0x10       EVENTS          RO      0x0000_0000   events that completed checking
0x11       VIOLATIONS      RO      0x0000_0000   violation records formed, dropped ones included
0x12       DROPPED         RO      0x0000_0000   records dropped at the log
0x13       UNCHECKED       RO      0x0000_0000   loads counted as unchecked
0x14       CLASS1          RO      0x0000_0000   ordering cycle records
0x15       CLASS2          RO      0x0000_0000   coherence records
0x16       CLASS3          RO      0x0000_0000   value never written records
0x17       CLASS4          RO      0x0000_0000   value from another address records
0x18       CLASS5          RO      0x0000_0000   trace error records
=========  ==============  ======  ============  ================================================

``ID``, ``CONTROL`` and ``STATUS`` have fields of their own. Every other
register is one field of 32 bits.

ID:

=====  ================  ======  ======  =====  ==========================================================
Bits   Name              Access  Reset   Since  Meaning
=====  ================  ======  ======  =====  ==========================================================
7:0    window            fixed   0x49           ``WINDOW``, the events that the graph window holds (73)
11:8   revision          fixed   0x5     2.0    the layout's revision, 5 in releases 5.0 and 5.1, and
                                                stepped by each later release
15:12                    fixed   0              read 0, writes ignored
31:16  block_type        fixed   0x4D43         Marlow-MCC, "MC" in ASCII
=====  ================  ======  ======  =====  ==========================================================

The table gives the values of releases 5.0 and 5.1. ``ID`` reads 0x4D43_0049 in
releases 1.0 to 1.2, 0x4D43_0149 in release 2.0, 0x4D43_0249 in release 2.1,
0x4D43_0349 in release 3.0, 0x4D43_0449 in release 4.0 and 0x4D43_0549 in
release 5.0, so the revision tells the releases from 2.0 on apart, except 5.0
and 5.1, which have the same RTL and function. Releases 1.0 and 1.1 have no
halt, so a host that reads revision 0 writes ``CONTROL.halt`` as 1 and reads it
back to tell a 1.2 block:

=========  ============  =================================  ==================  =======================
Release    ID            ``CONTROL.halt`` written 1 reads   ``core_halted``     Halt 0 then 1 resumes
=========  ============  =================================  ==================  =======================
1.0, 1.1   0x4D43_0049   0                                  reserved, reads 0   no halt
1.2        0x4D43_0049   1                                  present             two round trips apart
2.0        0x4D43_0149   1                                  present             two round trips apart
2.1        0x4D43_0249   1                                  present             at any spacing
3.0        0x4D43_0349   1                                  present             at any spacing
4.0        0x4D43_0449   1                                  present             at any spacing
5.0, 5.1   0x4D43_0549   1                                  present             at any spacing
=========  ============  =================================  ==================  =======================

CONTROL:

=====  ================  ======  =====  =====  ==========================================================
Bits   Name              Access  Reset  Since  Meaning
=====  ================  ======  =====  =====  ==========================================================
0      enable            RW      0             1 lets the core side take records
1      mode              RW      0             0 SC, 1 TSO, taken by the core only at a restart by a
                                               configuration transfer
2      halt              RW      0      1.2    1 stops the core side's intake at the first violation
31:3                     fixed   0             read 0, writes ignored
=====  ================  ======  =====  =====  ==========================================================

A CONTROL write also sends a flag to the core side when it changes one of
these fields in the way below.

==============================  ==============================================================  =====
Write                           Effect                                                          Since
==============================  ==============================================================  =====
``enable`` from 0 to 1          the next transfer restarts the checker with the current mode    1.0
``halt`` from 1 to 0            the next transfer resumes a halted checker, whatever halt       2.1
                                reads when it leaves (see Halt on the first violation)
==============================  ==============================================================  =====

STATUS:

=====  ================  ======  =====  =====  ==========================================================
Bits   Name              Access  Reset  Since  Meaning
=====  ================  ======  =====  =====  ==========================================================
0      shadows_valid     RO      0             the counter shadows hold a snapshot taken since the last
                                               reset of either domain
1      restart_pending   RO      0             an enable written from 0 to 1 has not yet reached the core
2      core_enabled      RO      0             the core side's enable, from the last snapshot
3      core_mode         RO      0             the mode the core side checks in, from the last snapshot
4      core_halted       RO      0      1.2    the core side's halted state, from the last snapshot
31:5                     fixed   0             read 0, writes ignored
=====  ================  ======  =====  =====  ==========================================================

Bits 2 to 4 read 0 while bit 0 is 0.

The testbench's ``ring`` run reaches every register, field, reset value and
access in these tables, and ``make register-map-check`` holds the run's answers
to them. A field counts as reached when the run has read it at its reset value
after a reset, and, for ``RW``, written each of its bits as 0 and as 1 and read
it back. For ``RO`` a write must have been ignored and the field seen at more
than one value, and for ``fixed`` a write must have been ignored and every
answer must show the value. The tables give the values of releases 5.0 and 5.1,
and the check runs on the RTL of this release. The run holds ``ID.revision`` to
the value of its ``+revision=N`` option, which every run of the design file
gives as 5, so the table's value is checked as it stands.
``make handoff`` writes the same tables as a plain list of fields,
``build/handoff/marlow_mcc_registers.csv``.


Counters
========

The counters are 32 bits wide, wrap, live in the core domain and are reset
only by a core reset, not by a restart. EVENTS counts every event that
completes checking, trace errors included, so records discarded by a restart
are not counted. VIOLATIONS counts every record formed and equals the sum of
CLASS1 to CLASS5, dropped records included. DROPPED counts records that the
log refused, and UNCHECKED counts loads without a format error that are
classified as unchecked.

A ring read returns the ring-side shadow, which the snapshot handshake keeps
no more than about 100 ns behind the counter. While ``STATUS.shadows_valid``
is 0 (after a reset of either domain until the first snapshot completes), the
counter registers read 0. A read issued 200 ns after the last event left the
pipeline returns the final counts. When the checker halts, the events still in
the pipeline leave it within 7 core cycles of the halted state being set, so a
read issued 200 ns after ``STATUS.core_halted`` first reads 1 returns the
final counts.


Configuration timing
====================

A CONTROL write takes effect in the ring registers at once, so a read in the
next ring cycle returns the new value. It reaches the core side within 200 ns
(the configuration handshake takes about 46 ns a round, and at most one
transfer can be ahead of it). The core side applies enable as soon as it
arrives, and changes mode only at a restart. Writing enable from 0 to 1 sets
``STATUS.restart_pending``, and the core then restarts and takes the current
mode, even if it never saw enable at 0. Writing enable as 1 while it is already
1 does not restart, so a mode written while the checker runs waits for the next
enable. Halt travels with enable and the core side applies both in the same
core cycle, so halt also reaches the core side within 200 ns of the write. From
release 2.1 on, writing halt from 1 to 0 also sends a resume with the next
transfer that leaves after the write, even when halt is written back to 1
before that transfer leaves. A flush keeps the core side's mode.


Halt on the first violation
===========================

The host can stop the checker at the first violation, so that the trace
network backs up and the emulator stops close to the failing events. The host
reads the counters and the log and then lets the checker go on or restarts it.
Releases 1.0 and 1.1 have no halt. There ``CONTROL`` bit 2 and ``STATUS`` bit 4
read 0, and the checker never stops on its own. Release 1.2 added the halt by
an ECO on the layout of release 1.1, with the same ports, release 2.0 has it
in its RTL, and release 2.1 adds the resume, which every release from 3.0 on has
in its RTL.

With halt at 1 in the core side, the first violation record that forms halts
the checker. Any class counts, and so does a record that the log drops. Records
formed before halt reached the core side do not count. Counted from the cycle
in which the halting event was at the FIFO head, its record forms in cycle 7
(specification, Pipeline and latency), and from cycle 8 on the core side takes
no record from the FIFO. The events taken in cycles 1 to 7 complete checking,
and their records are counted and offered on the violation stream as usual.
They are exactly 7 when the FIFO held a record in each of those cycles, and
fewer when it ran empty. The FIFO then fills and ``trace_ready`` falls. The
violation stream, the ring and the counter snapshots go on as usual, and
``STATUS.core_halted`` reads 1 from the first snapshot taken after the halt.

For example, the host enables the checker with halt set while the FIFO is
full, so the core side takes one record per core cycle, and event 100 after the
restart is the first to read a value never written. Its record carries sequence
number 100. Events 101 to 107 are still checked, so EVENTS grows by 108 in all,
and event 108 waits at the FIFO head.

The checker goes on when the core side sees halt at 0. It takes the next record
in the FIFO one core cycle after it applies halt 0, without a restart, so the
window, the tables and the sequence numbers carry on and no event is lost or
checked twice. In the example, event 108 is checked next, with sequence
number 108. A restart (enable written 0 and then 1) also ends the halt, and
keeps halt at 1, so the next violation after it halts the checker again.

From release 2.1 on, the host goes on with halt still set by writing halt 0 and
then halt 1, at any spacing. Each write that takes halt from 1 to 0 sends one
resume to the core side, which ends the halt as halt 0 does, and the halt is
armed for the next violation once halt 1 has reached the core side. In the
example, event 108 is checked next and the next violation halts the checker
again. No ``STATUS`` bit shows a resume on its way. A ``STATUS`` read issued at least 200 ns after the write of 0 shows the
state after the resume, and ``STATUS.core_halted`` at 1 there, with
``STATUS.shadows_valid`` at 1, is a new halt. The host writes a resume only
after a read that shows both bits at 1, and not after a restart or core reset
that it caused since that read.

Releases 1.2 and 2.0 have no resume. To go on with halt still set, the host of
those releases writes halt 0, waits at least 200 ns (two round trips of the
configuration handshake), and then writes halt 1, or it restarts the checker.
The cases where the halt meets other requests are in the table below.


Where requests meet
===================

======================================  =============================================================
Case                                    Outcome
======================================  =============================================================
Two events on one order-table set in    The second sees the first's update through forwarding, so
consecutive cycles                      allocation, victim choice, live bits and edges come out as if
                                        the two were processed one after the other.
A store and a load of one store-table   A load after the store in the trace reads the store's new
entry                                   entry. A load naming a store 128 or more serials older than its
                                        core's last is unchecked, so an overwritten entry is never
                                        used.
Log read and write in one cycle         The macro does one access per cycle, chosen by the
                                        specification's order (forced write, read, write). Record
                                        order is kept either way.
A record and a restart in one cycle     The record forms. Events in D to G are discarded without a
                                        record, and after a restart from the configuration the
                                        event in F1 is checked in the new window (specification,
                                        Restarts and unchecked loads). Records already formed stay in
                                        the log and are delivered.
Ring request to a node in reset         The frame passes unchanged and is not answered.
Ring response addressed to this node    Passes unchanged. Only requests are answered.
Core reset during a FIFO transfer       Records accepted until the trace side learns of the reset
                                        are flushed. None is delivered to the checker.
Trace reset during a FIFO transfer      Every record in the FIFO is flushed and the checker restarts.
                                        A record offered while ``trace_ready`` is low is not taken.
Ring reset during a configuration       The core applies the transfer in flight whole or drops it.
transfer                                The first transfer after the reset leaves at the third
                                        ``clk_ring`` edge after ``rst_ring_n`` rises (the fourth if
                                        the reset's synchronizer misses a sample) and carries the
                                        defaults, so the core holds them (disabled) within 6 ring
                                        cycles after the reset ends. A CONTROL write is taken no
                                        earlier than that edge, so it goes out with the second
                                        transfer at the earliest.
Core or ring reset during a snapshot    ``STATUS.shadows_valid`` clears, and the counter registers read
                                        0 until a new snapshot completes. After a core reset that
                                        snapshot is launched after the reset. After a ring reset it
                                        is launched before the defaults reach the core (see Ring
                                        reset while halted).
CONTROL writes during a transfer        The registers change at once. The transfer in flight keeps its
                                        data, and the next one carries the latest value, so
                                        intermediate values may never reach the core. A 0 to 1 enable
                                        among them always causes a restart.
Counter reads before the first          Read 0 with ``STATUS.shadows_valid`` at 0.
snapshot
Access in the first cycle after a       Trace: the record waits until ``trace_ready`` rises.
reset ends                              Violation stream: nothing is offered until a new record forms.
                                        Ring: requests are answered from the first cycle, with
                                        registers at their reset values.
A violation record and halt 0 reaching  If the record forms in the last core cycle before the core
the core side together                  side applies halt 0, the checker halts for exactly one core
                                        cycle and then takes the next record. No snapshot is taken in
                                        that cycle (specification, Halt on the first violation), so
                                        ``STATUS.core_halted`` never shows it. If the record forms in
                                        the cycle halt 0 is applied or later, the checker does not
                                        halt. The host cannot choose between the two, and no event is
                                        lost in either.
A violation record and a restart in     The record is delivered and counted (unless the restart is a
one cycle, with halt at 1               core reset, which clears the log and the counters), and the
                                        checker is not halted after the restart. The next violation
                                        halts it. A record in the apply cycle of a restart transfer
                                        halts the checker for the restart cycle alone, which
                                        ``STATUS.core_halted`` never shows for the same reason.
Restart within 7 core cycles after the  Records that have not formed by the restart cycle are lost
halting record                          and not counted. When a restart from the configuration has
                                        its restart cycle right after the halting record, the last
                                        event taken is checked in the new window and halts the
                                        checker again if it is a violation.
Restart while halted                    The halt ends in the core cycle after the restart, and
                                        ``CONTROL.halt`` keeps its value.
Violation record dropped by a full log  It halts the checker like any other and is counted in
                                        VIOLATIONS and DROPPED. Records of the events that complete
                                        after it may be dropped too.
Enable written 0 while halted           Intake stays stopped, and the checker stays halted until the
                                        core side sees halt at 0, a resume or a restart. Writing
                                        enable 1 again restarts the checker, which ends the halt.
                                        A resume while disabled ends the halt, but intake stays
                                        stopped until that restart, so a disabled checker never goes
                                        on without one.
Halt written 0 and back to 1 during a   Releases 1.2 and 2.0: the core side may never see halt at 0,
configuration transfer                  and the checker then stays halted. To go on with halt still
                                        set, write halt 0, wait 200 ns, then write halt 1, or restart
                                        the checker. Waiting for ``STATUS.core_halted`` at 0 instead
                                        is safe only after a read that showed it at 1, both with
                                        ``STATUS.shadows_valid`` at 1.
Halt written 0 and back to 1, from      Every write of halt from 1 to 0 sends one resume, which acts
release 2.1                             whatever halt reads when it leaves, so the checker goes on
                                        once at any spacing of the two writes and halt ends at 1.
                                        When a transfer leaves between the two writes, it carries
                                        halt 0 with the resume. Halt is off at the core side from the
                                        transfer that carries the resume until the first transfer
                                        that leaves after the write of 1 is applied, which is one
                                        launch period (three ring cycles, about 30 ns) for writes on
                                        consecutive ring cycles and grows with the spacing of the
                                        writes. A violation in that time is counted and delivered but
                                        does not halt the checker.
Two resumes, from release 2.1           Writes of halt from 1 to 0 between two transfer launches give
                                        one resume. On either side of a launch they give two, about
                                        one round trip apart, and the second releases a halt that
                                        formed after the first, which the host has not seen. Write a
                                        second resume only after the 200 ns read that confirms the
                                        first (see Halt on the first violation).
A resume and a restart in one           The restart wins, and the checker goes on in a new window. The
transfer, from release 2.1              resume adds nothing.
A violation record and a resume         A record that forms in the core cycle in which the resume
reaching the core side together,        acts, with halt at 1, halts the checker again. A record one
from release 2.1                        core cycle earlier is released with the halt, and when the
                                        checker was not halted it pauses intake for one core cycle,
                                        which ``STATUS.core_halted`` never shows.
Resume while not halted, from           No effect at the core side, except that the resume releases
release 2.1                             any halt that forms between the write and the resume's
                                        arrival, up to two round trips later. That halt's record is
                                        counted and delivered, but the trace network is not held near
                                        it. The same follows a trace reset after the host saw the
                                        halt, and a restart or core reset while a resume waits on the
                                        ring side.
Reset with a resume on its way,         A ring reset drops the resume with CONTROL, and the defaults
from release 2.1                        that follow end the halt anyway. A core reset ends the halt,
                                        and the first transfer after it is a restart, in which a
                                        resume does nothing. A trace reset restarts the checker and
                                        ends the halt. No event is checked twice in any of them.
Core reset while halted                 The core side's halt and halted state clear with the rest. The
                                        first transfer after the reset restarts the checker with
                                        ``CONTROL.halt`` as it was when that transfer left the ring
                                        side. ``STATUS.core_halted`` reads 1 with
                                        ``STATUS.shadows_valid`` at 1 only from a snapshot taken
                                        before the ring side saw the reset, or after a new halt.
Trace reset while halted                The FIFO is flushed and the checker restarts, which ends the
                                        halt. Halt keeps its value.
Ring reset while halted                 ``CONTROL`` returns to 0 with the reset. The checker stays
                                        halted until the first transfer after the reset (see Ring
                                        reset during a configuration transfer), which disables it and
                                        clears halt. The halt ends one core cycle later, without a
                                        restart. A transfer in flight that carried halt 0 and was
                                        applied ends it earlier. ``STATUS`` first reads valid with
                                        bits 2 to 4 from before the defaults (0x15, or 0x1D in TSO)
                                        for three or four ring cycles and then reads 0x1 or 0x9.
======================================  =============================================================
