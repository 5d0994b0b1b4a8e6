Merge-table protocol models
===========================

The miss-merge table, the lookup scheduler and the data line buffer share one piece of state, the
16 merge entries, and each of them reads that state in one cycle and changes it in a later one.
Two small Murphi models check that sharing before and alongside the RTL. They are checked with
rumur, and ``make model`` runs them. They are not part of CI.

Both models use lines that stand for whole memory lines. A line's data is its own number, and
memory never changes it, so a placed element is correct exactly when the data it holds equals its
line. Lines 0 and 2 map to data-buffer set 0 and line 1 to set 1, so two lines compete for one set
of the direct-mapped buffer.

Running the models
------------------

You need the ``rumur`` package. The Makefile generates C with rumur, compiles it with
``gcc -O2 -mcx16 -pthread`` and runs the verifier with 4 threads and a time limit of five
minutes. Outputs go to ``build/protocol``.

.. code-block:: sh

   make model                 # both models, the design as committed
   make -C protocol faults    # each fault switch turned off, one at a time

``make model`` fails unless each verifier ends with "No error found" within the limit.
``make -C protocol faults`` fails unless each fault variant ends with a counterexample. A variant
is the committed model with one switch constant changed from ``true`` to ``false`` by ``sed``.

Message model
-------------

``protocol/merge_messages.m`` treats the units as agents that exchange messages with arbitrary
delay, and memory answers reads in any order. The messages are:

========================  =================================  =================================
message                   from, to                           meaning
========================  =================================  =================================
allocate                  lane, merge table                  an unmatched line takes the lowest
                                                             free entry, in the same step
join                      lane, entry                        a lane that matched a held entry
                                                             joins it
lookup                    scheduler, data buffer             read the tag and data of the
                                                             entry's set
hit, miss                 data buffer, merge table           tag compare result, with the data
                                                             on a hit
read                      merge table, memory                one line read for an entry
fill                      memory, data buffer and entry      the line, written to the buffer and
                                                             forwarded to the oldest waiting slot
free                      merge table                        the entry returns to the free list
========================  =================================  =================================

A message that arrives in a state that does not expect it is an assertion failure: a join for a
freed entry, a lookup result for a freed entry or for one that holds another line, a second read
for an entry whose read is outstanding, and a fill for an entry without a read.

The sizes are 3 assembly slots of one lane each, 2 merge entries, 3 lines, 2 data-buffer sets and
at most 2 lookups in flight. The model leaves out lane-to-lane compare (a slot has one lane),
element words and the crossbar, 8-byte elements, error requests, flushes and walks, reset, and
backpressure on the memory request port.

Pipeline model
--------------

``protocol/merge_pipeline.m`` has one rule, a core clock cycle, in which every stage acts on the
registers of the previous cycle. Its tables are the merge entries (valid, line, outstanding), the
reads at memory, the data-buffer tag and data arrays, the assembly slots with each element's line,
entry, waiting or placed state and data, the group in the merge stage, the lookup register, the
fill register and the response register. The environment chooses, in each cycle, the next group's
lines, whether memory answers one outstanding read (any one, after any delay), which of the
scheduler's candidates is looked up, and whether the host takes the response.

The stages in one cycle are:

#. The compare stage acts on the lookup register or the fill register. A hit, or a fill, places the
   served elements and then keeps or frees the entry. A miss makes the entry outstanding and sends
   one read.
#. The merge stage compares each lane of the group with the entries valid at the start of the
   cycle and with the lower lanes. When a slot and enough free entries are available, the group is
   accepted, and each new line takes the lowest free entry.
#. A fill from memory writes the tag and data of its set and loads the fill register. Otherwise the
   scheduler loads the lookup register with one candidate entry (rule 5 below), together with that
   set's tag and data.
#. The head slot retires into the response register when all its elements are placed and the
   register is empty or being taken.

The sizes are 2 assembly slots, 2 lanes in a group, one group per slot, 3 merge entries, 3 lines
and 2 data-buffer sets. The model leaves out dense lines of several groups (``grp_first`` and
``grp_last``), element words and the crossbar, 8-byte elements, error requests, flushes and walks,
reset, and backpressure on the memory request port (a read reaches memory in the cycle after the
miss).

Properties
----------

================================  ==============================================================
property                          checked as
================================  ==============================================================
data                              a placed element holds its own line's data (both models)
order                             responses leave in the order the slots were taken (both)
one entry for each user           a waiting element's entry is valid and holds its line (both)
one line for each entry           no two valid entries hold one line (both)
one read for each entry           a read or fill is in flight only for an outstanding entry, and
                                  a second read is an assertion failure (both)
no leaked entry                   every valid entry has a waiting element or a matching lane
                                  (both)
deadlock freedom                  no reachable state in which every enabled step leaves the state
                                  unchanged (rumur's stuttering deadlock detection, both)
draining                          from every reachable state the block can reach the empty state
                                  (liveness, message model only)
================================  ==============================================================

The pipeline model has no liveness property. Its liveness pass took 21 minutes on an earlier,
larger version of the model, so it is left out to keep within the five-minute limit, and deadlock
freedom there rests on the deadlock detection alone.

Results
-------

These runs used 4 threads.

================  ===========  ===========  ========  ===========
model             states       rules fired  time      result
================  ===========  ===========  ========  ===========
merge_messages    2,042,710    7,125,239    52 s      no error
merge_pipeline    1,605,940    9,447,825    100 s     no error
================  ===========  ===========  ========  ===========

Every fault variant gives a counterexample in under a second.

================================  ===================  ===================================================
variant                           model                first error
================================  ===================  ===================================================
``KEEP_ON_JOIN`` off              messages             join for a freed entry
``CANCEL_OUTSTANDING`` off        messages             second read for an entry whose read is outstanding
``CANCEL_FREED`` off              messages             lookup result for a freed entry
``KEEP_ON_MATCH`` off             pipeline             waiting element owns a valid entry (invariant)
``CANCEL_OUTSTANDING`` off        pipeline             second read for an entry whose read is outstanding
``CANCEL_FREED`` off              pipeline             compare of an entry freed by the previous compare
``CLEAR_ON_FILL`` off             pipeline             deadlock
================================  ===================  ===================================================

``CLEAR_ON_FILL`` is a seeded fault, not a design question. With it off, a fill leaves its entry
outstanding, so the other slots that wait on it are never looked up again, and the run shows that
the deadlock detection can fail.

Rules for the merge table
-------------------------

The models forced these rules on the specification. The RTL must follow each of them.

#. An entry is kept at a compare, whether a lookup hit or a fill, when a slot other than the served
   one still has a waiting element on it, or when any valid lane of the group in the merge stage
   matches it in that cycle. The lane match counts even when the group is stalled in that cycle,
   because the stall and the keep decision are then independent of each other.
#. A compare is cancelled when its entry is outstanding at the compare. It places nothing, sends no
   read and frees nothing.
#. A compare is also cancelled when its entry is no longer valid, because the compare in the
   previous cycle freed it. An allocation that takes the entry in the same cycle goes ahead.
#. The served elements are chosen at the compare, as the oldest slot's waiting elements on the
   entry in that cycle, and travel with the data as a mask. A lookup carries no element mask.
#. The scheduler works from the state at the start of the cycle. It looks up an entry of the
   oldest slot that waits on an entry whose read is not outstanding, or an entry of the oldest slot
   that waits on such an entry other than the one in the compare stage. It may pick the entry
   whose compare is running in that cycle, and rules 2 and 3 make that safe. Any choice among the
   chosen slot's candidate entries is correct, because the model chooses freely among them.
#. The merge stage sees only entries that were valid or free at the start of the cycle. An entry
   freed by this cycle's compare is allocated from the next cycle on. A lane matches outstanding
   entries as well as held ones.
#. A group is accepted whole or not at all. It needs a free slot and as many free entries as it
   has distinct unmatched lines.
#. A fill cycle carries no lookup. The fill's compare in the next cycle serves the oldest waiting
   slot, clears the entry's outstanding state, and keeps or frees the entry by rule 1.
#. Memory may answer a read in any cycle after the miss that sent it, in any order.

In the message model a lookup can also be delayed until its entry is freed and given another line,
so a lookup result for an entry that holds another line is cancelled there too. In the pipeline
the compare always follows its lookup by one cycle, so rule 3 covers that case.

Rules in the RTL
----------------

Each rule is carried by one signal of the back end, so none of the counterexamples below can occur
in the RTL.

====  =====================================================  ===================================
rule  RTL signal                                             module
====  =====================================================  ===================================
1     ``keep = serve_others | |(cmp_onehot & lane_match)``,  ``porrima_merge``, ``porrima_slots``
      where ``lane_match`` ORs the lane-to-entry matches of
      the live lanes, stalled or not
2, 3  ``cmp_open``: the entry must be valid, and outstanding ``porrima_merge``
      for a fill or not outstanding for a lookup
4     ``mine`` and ``served``, formed from the registered     ``porrima_slots``
      compare entry and the waiting bits in the compare
      cycle
5     ``use_other``, ``offered`` and ``pick``, from         ``porrima_lookup``
      registered state only
6     ``match`` uses ``valid_q``, and ``allocate`` takes      ``porrima_merge``
      entries that are free in ``valid_q``
7     ``accept`` requires ``slot_available`` for a first     ``porrima_merge``
      group and ``enough`` free entries for its leaders
8     ``lookup_valid`` is low while ``fill_valid`` is high,   ``porrima_lookup``, ``porrima_merge``
      and ``served_entry`` clears ``outstanding_q``
9     ``read_pending_q`` holds each miss until the memory     ``porrima_merge``
      port takes it
====  =====================================================  ===================================

Note that the valid check of rule 3 cannot be seen at the ports of the RTL as built. The second
compare of a freed entry reads the same tag as the first one, because no fill can come between
them, so it always hits and serves nobody. The entry is then freed again, and ``valid_q`` gives an
allocation in the same cycle priority over that free. The check stays in, so that the RTL follows
the rule, and a mutant on it may survive the testbench.

Counterexamples as directed tests
---------------------------------

Each sequence below comes from a counterexample of the pipeline model with the fault switch off.
Cycle numbers count from the group's first cycle in the merge stage. A, B and C are data lines,
and A and C share a data-buffer set.

Keep on a lane match (DR1)
~~~~~~~~~~~~~~~~~~~~~~~~~~

=====  ==================================================================================
cycle  step
=====  ==================================================================================
0      dense line N, all elements in line A, is in the merge stage
1      N is accepted and allocates entry 0 for A
2      lookup of entry 0
3      compare misses, entry 0 becomes outstanding, read of A is sent
4      memory answers A, the fill writes the buffer, dense line N+1 (lines B and A) arrives
5      fill compare serves N, while N+1's lane for A matches entry 0
=====  ==================================================================================

Without rule 1, entry 0 is freed in cycle 5 while N+1 joins it, so N+1 waits on a free entry. The
test runs dense line N in line A on a miss, then N+1 in lines B and A, and sweeps the memory
response delay so that the fill meets N+1's merge stage. It must also be run on hits: N+1's lane
for A in the merge stage in the cycle of N's hit on A.

Second lookup during a miss (case 1)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=====  ==================================================================================
cycle  step
=====  ==================================================================================
0      dense line N, all elements in line A, is in the merge stage
1      N is accepted and allocates entry 0 for A
2      lookup of entry 0
3      compare misses, entry 0 becomes outstanding, read of A is sent. The scheduler still
       sees N waiting on entry 0, which is not yet outstanding, and looks it up again
4      the second compare finds entry 0 outstanding and is cancelled
=====  ==================================================================================

Without rule 2, cycle 4 sends a second read for entry 0. The test checks that each miss gives
exactly one memory request, with the memory response delayed by 1 cycle and by 10 cycles.

Lookup of a freed entry
~~~~~~~~~~~~~~~~~~~~~~~

=====  ==================================================================================
cycle  step
=====  ==================================================================================
0      dense line N, all elements in line A, A held in the buffer
1      N is accepted and allocates entry 0
2      lookup of entry 0
3      compare hits, serves N and frees entry 0. The scheduler still sees N waiting on
       entry 0 and looks it up again
4      the second compare finds entry 0 free and is cancelled, while dense line N+1 (line
       B) allocates entry 0
=====  ==================================================================================

Without rule 3, the second compare frees the entry that N+1 has just taken, or sends a read for
line A on its behalf. The test runs dense lines that each lie in one line, all hits, back to back,
and checks every response's data.
