========================
Marlow-MCC Murphi Models
========================

Two Murphi models check the rules of *Marlow-MCC Specification* at the
smallest size at which requests collide. The event model checks the masks,
slot records, closure and value classes of the checking rules against the
execution's own order graph. The pipeline model runs the order table's stages
cycle by cycle and checks its forwarding against the same table updated one
event at a time. ``make model`` (``model/model.mk``) turns each model into a C
verifier with rumur, compiles it with ``-O2 -mcx16``, runs it with
``MODEL_THREADS`` threads (2) and fails on an error, a cover that was never
reached, or a run longer than ``MODEL_TIME_LIMIT`` (300 s). The verifiers and
their logs stay in ``build/model``. The models are not part of CI.


Event and edge rules
====================

``model/event_rules.m`` has three parts. A trace generator emits every trace
that meets the trace contract, in SC and in TSO: each core's events in program
order, each address's stores in coherence order, and each load after the store
it reads or reading initial memory. The checker part holds the state that the
RTL keeps: the per-core serial, synchronized bit and floor, the last load,
store and fence pointers, the order table as one entry per location with its
last store, the store table, the slot records with location tags and live
bits, and the closure matrix. It forms P and S exactly as the specification's
edge table says and inserts them as the graph unit does. The third part is the
execution itself, every event with no window, from which we build the mode's
order graph (SC: po, rf, co, fr; TSO: the same without store-to-load program
order and without reads-from inside a core) and the per-location graph (po to
the same address, rf, co, fr).

The generator also disturbs the checker, at most once per execution: a store
record is lost before the checker (which later shows as a serial gap), the
checker restarts while the store table keeps its old entries, an address that
is not traced takes a location from the order table, or a record with a format
error arrives. Loads that break the contract (a value that was never sent, or
a store of another address) are not generated as records, because the
execution has no meaning after one. Instead, after every store, lost store and
restart we check how the checker would classify such a load if it came next.

The properties are:

============================================  ===============================================
Property                                      Meaning
============================================  ===============================================
edge and closure soundness                    every bit set in P, S and the closure is a path
                                              in the execution's graph for the mode
no false report                               an ordering cycle or coherence report only
                                              comes with a cycle in the mode's graph or, in
                                              TSO, in the per-location graph
completeness inside the window                with no lost record, restart or eviction, a
                                              cycle whose events are all among the last 4
                                              records is reported, leaving out the reads-from
                                              and from-read edges of unchecked loads
no report on a legal trace                    without a lost record or format error, no value
                                              or trace-error class is raised
reads-from inside the window                  a load of a store still in the window, with no
                                              restart or lost record, forms its rf edge
value classes                                 a value never sent is "value never written" on a
                                              synchronized core and unchecked otherwise, and a
                                              store of another address never passes as
                                              checked
state the model does not expect               a checked load never reads a store-table entry
                                              that was never written, a serial gap only
                                              follows a lost store, no mask names an empty
                                              slot, a live store is its location's last
                                              store, and a tag names the location that holds
                                              its event's address
============================================  ===============================================

The size is two cores, two addresses, two order-table locations, a window of 4
and six records. The store table's serial bits are taken modulo 4 instead of
128, which keeps the rule that the modulus is at least the window, so a core
can wrap its store-table index within one execution. An execution with a
disturbance ends at five records. Eight covers confirm that cycles in both
modes, coherence reports, forbidden executions inside and beyond the window,
serial gaps, loads of lost stores and slot reuse are all reached.


Order-table pipeline
====================

``model/order_pipeline.m`` models one set of the order table with two ways and
three addresses, so that a third address evicts one of the first two. Each
event spends one cycle in each of T, C, E and G, and any cycle can be idle.
The macro has a registered read, is written at the end of E and returns the
old word when it is read and written on the same edge. Valid bits and the
victim pointer are flops read and updated in C. In C an event compares its
tag against the word read in T, corrected by the writes of the events in E
and G, where E wins over G. A miss allocates the lowest invalid way, else the
victim way, and moves the pointer to the way after the one taken. In E the
location eviction takes the tag and live bit from every slot record of the
location, and the store's record becomes live. A restart drops the events in
flight and clears the valid bits, and the dropped event in E may or may not
still write its word. Stores of a second set pass through the same stages and
write their own set, so forwarding that ignored the set would be seen.

The reference applies each event to a table and slot records of its own when
the event reaches E. After every cycle the event in E must agree with it on
hit, way, eviction and evicted address, and on whether the location has a last
store and in which slot. The coherence predecessor that E validates (the last
store, live and on the same location) and every slot's live bit and location
must also agree. The pipeline clears the predecessor's live bit through the
entry's slot pointer after validating it, while the reference clears every
live record of the location, so the model also shows that the cheaper pointer
clear is enough. The pipeline has no stall, and every cycle can take an
event, so deadlock cannot arise. Rumur's deadlock check confirms that every
state has a move that changes it.

Slot numbers are counted from the next slot to be given out, which merges the
four rotations of each state into one. A slot record keeps its location only
while it is live, because the tags of loads and older stores never act on the
table. The event model checks how those tags are cleared.


Results
=======

Both models pass in ``make model`` at commit 64d29bb with two threads.

==================  ===========  ===========  ========
Model               States       Rules fired  Time (s)
==================  ===========  ===========  ========
``event_rules``     4,646,094    4,836,301    86
``order_pipeline``  725,473      7,980,203    30
==================  ===========  ===========  ========

The contract's rules passed at the first complete run, and no fault was found
in them. To see that the models can fail, we put back the rules that the two
reviews replaced, and tried a few tempting RTL shortcuts, one at a time. Every one
gave a counterexample, and the shortest is listed below. Each is a directed
test for the testbench. Cores are A and B and addresses x and y (initially 0).
Slots count from 0 after a restart, with a window of 4.

.. list-table::
   :header-rows: 1
   :widths: 22 48 30

   * - Rule changed
     - Shortest counterexample
     - Expected behaviour
   * - fr at a load only to the location's last store
     - SC: A St x (slot 0), B St x (slot 1), A Ld x = 0 (slot 2)
     - ordering cycle on the load
   * - TSO local check against the core's last store only
     - TSO: A St x, A St y, A Ld x = 0
     - coherence on the load
   * - store-to-load program order kept in TSO
     - TSO: A St x, A Ld x = 0 gets a po edge that the TSO graph does not have
       (in a longer trace, such as review case R1, it closes a false cycle)
     - no po edge from the store to the load
   * - no from-read edge at a store
     - SC: A St x, A Ld y = 0, B St y, B Ld x = 0
     - ordering cycle on the last load
   * - co edge to the entry's slot without the live bit
     - A St x (slot 0), B St y, A St y, B St y, A St y (slot 0 again),
       B St x
     - no co edge into B St x, no report
   * - rf slot accepted without the serial bits
     - A St x (serial 1, slot 0), B St x, A St x (2), B St x, A St x (3,
       slot 0 again), B Ld x reading {A, 1}
     - no rf edge from slot 0, and an ordering cycle on the load, because B's
       own store to x is newer than the value it read
   * - serial gap that does not move the floor
     - A St x (serial 1), A's serial 2 lost, A St x (serial 3), then a load of
       {A, 2}
     - trace error on the third store, the load unchecked
   * - no forwarding from G
     - Ld x, Ld y, Ld y on consecutive cycles, where the third event's read
       is on the edge of the first one's write
     - third event hits y, and way 0 holds x's word from that edge
   * - no forwarding from E
     - Ld y, Ld y on consecutive cycles
     - second load hits the way the first allocated
   * - G forwarded over E
     - Ld x, St x, Ld x on consecutive cycles
     - third event sees the store's slot as last store
   * - forwarding without the set compare
     - Ld x, a store to another set in the same way, Ld x on consecutive
       cycles
     - third event hits
   * - predecessor's live bit cleared through the slot pointer without
       validation
     - a store whose entry names a slot that another location's live store has
       since taken
     - the other store stays live


What the models leave out
=========================

The event model has no value ``{vc, 0}`` with ``vc`` not 0, no serial that
goes backwards, no store whose value names another core (a format error is
modelled only as one generic record), no execution that no trace order can
represent, and no addresses that differ above bit 34. After a value that was
never sent or belongs to another address it checks only the class. Loads of
lost stores continue, and soundness holds for them with the rule that a load
with a value error keeps no location tag. Three or more cores, IRIW and
executions longer than six records are not reached.

The pipeline model does not model the store table, which needs no forwarding,
nor the edge builder's masks beyond the coherence predecessor, nor a second
set's own table. It uses two ways where the RTL has four, and three addresses
on the set.


Decisions
=========

Writing the models needed these choices:

* The store read by a load may sit in slot k itself, exactly ``WINDOW`` events
  back. It then counts as having left the window, so the from-read set takes
  every store of the location, and an empty "younger than" range must not
  arise.
* Unchecked loads keep their location tag, and their later from-read edges
  are real. Loads with a value error keep none.
* A miss takes the lowest invalid way, and every allocation moves the victim
  pointer to the way after the one taken. A restart sets the pointer to way 0.
* A load that hits writes nothing. A load that misses writes its tag with
  ``has_store`` clear, and a store always writes.
* Completeness inside the window must leave out the edges of a load whose
  store is older than its core's last 128 stores, which is unchecked. For
  example, one core stores x 129 times and then loads x reading its first
  store. That cycle is not found although every store after the first is in
  the window.
