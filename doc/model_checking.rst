Model checking of the miss and refill protocol
==============================================

The slice's miss handling and the refill link are checked by two Murphi
models in ``model/murphi``. The message model (``dsv_messages.m``) follows the
messages between one slice, the refill arbiter and the L1 port, one message
per step. The pipeline model (``dsv_slice_pipeline.m``) follows one slice
cycle by cycle with its tag slots, miss entries and hit-under-miss queue. Both
are checked exhaustively by Rumur at the smallest size at which requests
collide. Data is modelled as the tile address that a row was written from, so
a read is correct exactly when every row that it needs holds its own tile
address.

Running
-------

``make model`` builds and checks both models and prints a verdict, the state
count and the time of each. ``make -f model/murphi/murphi.mk model-faults``
checks the fault variants listed below, each of which must fail (two must
pass). Both targets call ``model/murphi/run.sh``, which needs the Debian
package ``rumur`` and gcc. The generated C is compiled with ``-O2 -mcx16``
and the verifier runs with 8 threads. A missing tool, a build failure, a run
over 300 s or a verdict other than the expected one fails the target.
Generated sources, verifiers and logs, counterexample traces included, are
written to ``build/murphi``.

Message model
-------------

.. list-table::
   :header-rows: 1

   * - part
     - state
   * - sampler
     - 2 request tags, each idle, sent, waiting or ready, with its tile, plane and slot
   * - slice
     - 2 tag slots (key, valid, pending), rows per slot, plane and beat,
       2 miss entries (state, slot, tile, beat count), one pairing register
   * - refill arbiter
     - miss FIFO of 2, current miss, metadata valid bit, outstanding table
       for ids 0 (metadata) and 1 to 2 (entries), credit counter of 1
   * - L1 port
     - request queue of 1, accepted requests per id with their sent beats,
       the id whose beats have started, one credit pulse in flight

Each tile is given a layout at reset, chosen over all 27 combinations: clear
(a clear command and no fetch), packed (2 beats, both planes written per
beat) or separate (2 beats, depth written per beat and the stencil halves
joined in the pairing register). The metadata of all three tiles is one
cached word, so a metadata miss fetches one beat on id 0.

A message that its receiver does not expect stops the run with an error:

.. list-table::
   :header-rows: 1

   * - receiver
     - error
   * - slice
     - a fill command for an entry that is not waiting for one or for
       another tile, a fill beat before its fill command, a beat index out of
       step, beats of one request out of address order, a first stencil half
       while the pairing register is full, a second half without a first
   * - arbiter
     - a metadata beat that no lookup waits for, miss FIFO overflow
   * - L1 port
     - a request without a credit, request queue overflow, an id reused
       while outstanding at the L1
   * - credit counter
     - a credit returned to a full counter

A beat whose id is not outstanding is dropped, as the specification states.
Invalidate is enabled only when the drain is complete: every request idle,
every miss entry free, the arbiter idle with an empty FIFO, no id outstanding
and nothing held at the L1 port. Core reset is enabled in every state, once
per run. It clears the sampler's tags, the slice, the arbiter and the L1 port
(its queue, accepted requests and a credit pulse in flight), and the counter
returns to one credit.

Pipeline model
--------------

One rule is one cycle. Its inputs are a new request (a tile or none), one
fill message from the top (a command of kind clear, raw or compressed for an
entry waiting for one, or the next beat for an entry that is landing), a busy
bit, the ready queue entry to replay and the victim slot. Work within the
cycle follows bank priority and the stage order:

#. A fill beat is written to its entry's row. A raw beat writes the tile, a
   compressed beat leaves the row undefined until the decoder writes it.
#. The decoder, which holds one tile at a time, writes one block when no
   beat lands.
#. Stage 3 reads when neither a beat nor the decoder writes and the busy bit
   is low. The busy bit stands for decoder reads and extra conflict cycles.
   A ready queued request is replayed ahead of the lookup register. Otherwise
   the lookup register's slot is read again: valid is a hit, pending is a
   join, and anything else is a miss.
#. A join waits for a free queue entry. If its entry completes in this cycle
   the request holds for one cycle and is then read as a hit.
#. A miss needs a free miss entry, a free queue entry and a victim that is
   neither pending nor named by a queued request, all in the same cycle, or
   it stalls. The victim's key is written, pending is set and the request is
   queued with its entry and slot.
#. Stage 2 compares the head of the request buffer with every live key and
   loads the lookup register. In a cycle with an allocation it does not load,
   and the head is compared again in the next cycle.
#. At fill completion (raw after the last beat, clear and compressed after
   the decoder's last write) the slot becomes valid, the entry is freed and
   every queue entry of that entry that was present at the start of the cycle
   becomes ready.

The sizes are 2 tag slots, 2 miss entries, 2 queue entries, 3 request tags,
3 tiles and 2 blocks per tile.

Checks
------

.. list-table::
   :header-rows: 1

   * - check
     - message model
     - pipeline model
   * - ownership
     - A slot is owned by at most one miss entry. An entry owns a pending
       slot of its tile. A waiting request's slot is pending with its tile.
     - The same, and one live slot per tile. A queued request keeps its slot,
       and a victim is named by no queued request.
   * - data
     - every beat of the plane that a return reads holds its tile
     - every block of the slot that a read uses holds its tile
   * - order
     - A return is made only for a ready request. Beats of one id arrive in
       address order.
     - A return is made only for an outstanding request. A queued request is
       outstanding and, until ready, waits on a busy entry.
   * - deadlock
     - Stuttering deadlock, and the liveness property that from every state
       all requests can return. The credit count plus the pulse in flight plus
       the L1 queue equals one in every state, reset included.
     - Stuttering deadlock and the same liveness property.

Rumur proves liveness as: from every reachable state a state in which every
request has returned is reachable. Core reset would reach such a state
trivially, so reset is allowed once per run, and every state after it is
proved without reset.

What is left out
----------------

The message model has one slice, so the round robin over four slices and
their ids are not covered. A fill has 2 beats instead of 3, 5, 8 or 16, and a
clear fill is written in one step. Compressed landing and decode are left to
the pipeline model. The metadata cache is one word with no ways or victim.
Commands and beats reach the slice in the step in which the arbiter sends or
takes them, so the fan-out stage and its timing are not modelled. The APB
reset, descriptor commit and return credits are left out. Only one core reset
is taken per run, which covers a second reset because the state after a
reset equals the reset state.

The pipeline model has a request buffer of one entry, which takes a request
only while it is empty. The read returns in the cycle it is issued, so stages
4 and 5, the return credits and the return buffer are left out. Conflicts are
not modelled as separate read cycles but as the busy bit. Both planes are
one value, because they are written in the same cycle. The pairing register,
the miss FIFO, the arbiter, invalidate and reset are left to the message
model. Fill messages arrive in any order across entries, one per cycle, with
the command ahead of the beats.

Results
-------

Both models were run with Rumur v2025.02.02 on 8 threads.

.. list-table::
   :header-rows: 1

   * - model
     - state bits
     - states
     - rules fired
     - time
     - verdict
   * - message
     - 143
     - 570,060
     - 2,110,482
     - 9 s
     - no error
   * - pipeline
     - 100
     - 86,878
     - 1,488,848
     - 53 s
     - no error

``make model`` took 77 s including code generation and compilation. Of the
pipeline model's time, about 4 s is the search and the rest is the liveness
proof. A first version of the message model kept the rows of invalid slots and
numbered the request tags without symmetry. It reached 16,930,278 states in
321 s, over the five-minute limit. Rows are now undefined from allocation,
invalidate and reset until a fill writes them, and the tags are a scalarset.

Fault runs
----------

Each variant below changes one rule through the ``FAULT`` constant, which
``run.sh`` sets with sed. The trace of each is in ``build/murphi``.

.. list-table::
   :header-rows: 1

   * - model, variant
     - change
     - check that fails
     - states
     - counterexample
   * - message, ``L1_NO_RESET``
     - core reset leaves the L1 port as it is
     - no credit lost or gained
     - 7,566
     - a miss sends its metadata fetch, core reset returns the counter to one
       credit while the L1 queue still holds the fetch
   * - message, ``INTERLEAVE``
     - the L1 may interleave beats of two requests
     - first stencil half while the pairing register is full
     - 363,162
     - two separate-plane tiles miss, both fills are at the L1, and beat 0 of
       each arrives back to back
   * - message, ``ONE_PLANE``
     - a fill writes only the plane of the request that missed
     - data
     - 82,940
     - a depth view misses on a clear tile, a stencil view of the same tile
       joins, the clear writes depth only and the stencil request returns
       unwritten words
   * - message, ``BEAT_ORDER``
     - the L1 may return beats in any order
     - beats out of address order
     - 66,176
     - beat 1 of a packed fill arrives first
   * - message, ``COMMAND_LATE``
     - the fill command is sent after the L1 request
     - fill beat before its fill command
     - 65,441
     - the L1 returns beat 0 before the arbiter sends the command
   * - message, ``INVALIDATE_EARLY``
     - invalidate does not wait for the drain
     - an entry owns a pending slot of its tile
     - 574
     - invalidate clears a slot whose miss is outstanding
   * - message, ``RESERVE_CREDIT``
     - the arbiter takes the tile request's credit before the metadata lookup
     - deadlock, and with deadlock detection off, liveness
     - 11,702 and 17,712
     - after reset a request misses and a second joins it, and the arbiter
       takes the only credit and then needs another for the metadata fetch
   * - pipeline, ``NO_RELOOKUP``
     - the head loads the lookup register in an allocation cycle
     - one live slot per tile
     - 232
     - of two back-to-back requests to one missing tile, the second compares
       before the first's key is written and allocates a second slot
   * - pipeline, ``NO_JOIN_HOLD``
     - a join is queued in the cycle its entry completes
     - a waiting request waits on a busy entry
     - 762
     - a request joins a clear fill in the cycle of the decoder's last write
       and is never made ready
   * - pipeline, ``LOOKUP_FIRST``
     - the lookup register goes ahead of ready replays
     - deadlock, and with deadlock detection off, liveness
     - 1,048 and 156,880
     - two requests queued on a completed fill, a miss in the lookup register
       waits for a queue entry that only their replays would free
   * - pipeline, ``EARLY_DONE``
     - a compressed fill completes on its first beat
     - data
     - 532
     - the replay reads rows that hold landed compressed beats
   * - pipeline, ``ANY_VICTIM``
     - the victim may be any slot
     - the victim is named by no queued request
     - 176
     - the second of two misses takes the first's pending slot
   * - pipeline, ``LATE_POP``
     - a replayed queue entry is freed one cycle late
     - a queued request is outstanding
     - 803
     - after its replay a returned request is still in the queue

The variants ``QUEUE_ONLY`` (a victim only needs to be named by no queued
request) and ``PENDING_ONLY`` (a victim only needs not to be pending) both
pass with 86,878 states. A queued request that is not ready always waits on a
pending slot, and no allocation is made while a replay is ready, so either
rule alone protects the queued slots. Both are kept in the design.

Rules settled by the models
---------------------------

The following rules were needed to write the models or were shown by their
fault runs. Each is part of the specification.

#. Stage 2 records the matching slot number (a key match on a valid or
   pending slot). Stage 3 reads that slot's valid and pending bits again and
   decides hit, join or miss from them.
#. In a cycle with an allocation the lookup register is not loaded, and the
   head is compared again in the next cycle (``NO_RELOOKUP``).
#. A ready queued request is replayed ahead of the lookup register whenever
   the banks are free, also while the lookup register stalls for a queue
   entry, a miss entry or a victim. Without this the slice deadlocks
   (``LOOKUP_FIRST``).
#. A miss allocates a miss entry, a queue entry and a victim in one cycle and
   stalls until all three are available.
#. A join in the cycle its entry completes holds for one cycle and then
   reads as a hit. A completion marks ready only the queue entries present at
   the start of that cycle (``NO_JOIN_HOLD``).
#. A queue entry holds its slot number as well as its miss entry, because the
   entry is freed at completion before the replay reads.
#. A compressed or clear fill completes only after the decoder's last write
   (``EARLY_DONE``). At most one fill completes in a cycle, because the
   decoder does not write in a cycle in which a beat lands.
#. Both planes are filled by one fill (``ONE_PLANE``).
#. The fill command reaches the slice before the first beat of its entry.
   The arbiter issues it no later than the L1 request, and commands and beats
   take the same fan-out stage (``COMMAND_LATE``).
#. The L1 returns the beats of one id in address order and does not
   interleave requests (``BEAT_ORDER``, ``INTERLEAVE``). The slice keeps one
   pairing register and asserts that it is empty at an even beat of a
   separate-plane fill.
#. The arbiter takes a credit only in the cycle in which it sends a request
   to the L1, for a metadata fetch or a tile fetch. It never holds a credit
   for a miss that waits for its metadata (``RESERVE_CREDIT``).
#. Core reset clears the L1 port's queue, its accepted requests and any
   credit pulse in flight, and the counter resets to ``REFILL_CREDITS``
   (``L1_NO_RESET``). With this rule a beat on an id that is not outstanding
   cannot occur in normal operation.
#. Invalidate acts only after the drain, with no miss entry busy and no id
   outstanding (``INVALIDATE_EARLY``).

Testbench cases
---------------

Each counterexample is a directed case in the testbench run named below.

.. list-table::
   :header-rows: 1

   * - variant
     - run
     - case
   * - ``NO_RELOOKUP``
     - same_tile
     - two requests to one missing tile on consecutive cycles give one miss
       and one join, and one tag slot holds the tile
   * - ``NO_JOIN_HOLD``
     - same_tile
     - a request reaches stage 3 in the cycle in which the decoder writes
       the last block of its clear tile, and returns as a hit
   * - ``ONE_PLANE``
     - same_tile
     - depth and stencil views of one D24S8 tile miss back to back, with the
       tile clear and its stencil flag at 0, then at 1
   * - ``LATE_POP``
     - same_tile
     - two joins on one fill replay on consecutive cycles and each tag
       returns once
   * - ``ANY_VICTIM``
     - misses
     - two misses in consecutive cycles with one slot free, where neither
       evicts the other's slot
   * - ``EARLY_DONE``
     - misses
     - a join on a compressed tile with 16-bit deltas returns decoded words
   * - ``COMMAND_LATE``
     - misses
     - the testbench L1 returns the first beat one cycle after the request
   * - ``LOOKUP_FIRST``
     - outstanding
     - the queue is filled with joins on one fill, and a miss to a new tile
       waits in the lookup register as the fill completes
   * - ``INTERLEAVE``, ``BEAT_ORDER``
     - outstanding
     - two raw D32F_S8X24 misses in one slice, returned one after the other
       with gaps, and the testbench L1 asserts that it never interleaves or
       reorders beats
   * - ``RESERVE_CREDIT``
     - credits
     - the L1 holds ``rfq_credit`` back until one credit is left, then
       metadata misses and tile misses alternate
   * - ``L1_NO_RESET``
     - core_reset
     - core reset while a metadata fetch is queued at the L1, after which
       the credit count equals ``REFILL_CREDITS``
   * - ``INVALIDATE_EARLY``
     - invalidate
     - CONTROL invalidate written while misses are outstanding clears the
       tags only after the fills complete
