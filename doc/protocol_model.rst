Epinal-RLU protocol model
=========================

The ack, bitmap, quorum, commit and catch-up rules were model-checked with
rumur before their RTL was written. There are two Murphi models. The first,
``formal/murphi/rlu_protocol.m``, works at the level of messages: records,
live multicast, selective acks, gap requests, catch-up contexts, the log base
and the quorum commit. The second, ``formal/murphi/rlu_ack_pipeline.m``,
follows the ack pipeline cycle by cycle, with the frontier lanes, the bitmap
jobs, the bitmap register file and its word flags. Both are run by
``formal/run_models.sh`` from the repository root, which builds into
``build/model/`` and fails on a rumur or compiler error, a failed property or
a run longer than five minutes.

Both models use 16 sequence numbers in place of 2^48 and a window of 4 records
in place of 512, so every value that is still live lies within base + 4 and the
offsets from the base stay exact, as the 10-bit offsets do at full size. A
bitmap word covers a block of 2 sequences in place of 64, and each replica has
2 words in place of 8, so word {r, s[1]} and bit s[0] play the parts of
{r, s[8:6]} and s[5:0]. Because slots, words and bits depend only on s modulo
4, both models shift every sequence by a multiple of 4 after each step so that
the base lies between 12 and 15. The window then crosses the wrap from 15 to 0
in most states, and the state count drops by four.

Protocol model
--------------

The model has 2 replicas, 2 catch-up contexts and a log of 4 slots. Each step
is one of these events:

* a record enters the log and goes out live, and replica 0 may miss it;
* a replica sends a truthful selective ack, with B equal to its contiguous
  point or one below it, and with either no bits or every bit it holds in B's
  block;
* a replica sends a gap request for its lowest missing record;
* a parked request is granted, a context replays one record, or a commit is
  released;
* ``QUORUM`` is written, or replica 1 is disabled or enabled.

Ghost state keeps what each replica really holds. A message that a state does
not expect is an error: a replay of a record not in the log or of the wrong
record, a replay for a disabled replica, a grant without a free context, a
parked request that is invalid at its grant, a truthful ack or gap request
that is classed as an error, and a stored bit outside the frontier's word.
Faulty messages (an ack ahead of ``next``, a gap request with N = 0, N above
the window or F outside [base, next), and ack kinds 10 and 11) are checked in
the start state for every pair of base and ``next``, since their class depends
on nothing else.

The invariants are:

* ownership: ``next`` is at most 4 above the base, and every slot in
  [base, next) holds its own record, so a slot is never overwritten while it
  is needed. Every busy context replays inside [base, next) for an enabled
  replica, and every parked request lies in [base, next).
* data: a replayed record is the one requested (an assertion at every replay).
* order: commits are released one at a time from NC, and each one is asserted
  to be held by ``QUORUM`` enabled replicas in the ghost state. No frontier is
  above the replica's true contiguous point.
* bitmap: only the frontier's own word is valid, and every stored bit above
  the frontier is truly held.

Progress is checked constructively. In every state where the log is full and
ingress stalls, the ``progress check`` rule copies the state, lets every
enabled replica ack and ask for what it lacks, grants and replays every
request and releases every commit, four rounds at most, and asserts that the
log is then empty and every record committed (or the quorum invalid). It then
puts the state back. A state from which the log can't drain with willing
replicas fails this check with a trace. rumur's own liveness check was tried
first and took far longer than the whole exploration, so it isn't used.

The run explores ``QUORUM`` writes and replica enables in two separate runs.
Together they took more than five minutes. The runner makes the second run
from a copy of the model with the two configuration constants swapped.

Left out to keep each run under five minutes:

* gap requests ask for one record, so the clipping of N at ``next`` is not
  exercised, and a replica asks only for its lowest missing record;
* replica 1 misses live records only while it is disabled;
* replica 0 is never disabled, and ``QUORUM`` = 0 is not written (it stops
  commits exactly as ``QUORUM`` = 2 does with replica 1 disabled);
* ``QUORUM`` writes and replica enables never occur in the same run;
* a second gap request waiting in the ack port behind a parked one;
* the two beats of a replayed record, which are one step (so records of
  different contexts can't interleave by construction), and the bank timing
  of catch-up reads;
* clearing and setting ``ENABLE`` (stop and restart);
* acks from a disabled replica, which are dropped without any effect.

Ack pipeline model
------------------

One firing of the ``clock`` rule is one ``core_clk`` edge. Before it, each
replica may offer one ack, with B anywhere from one below the base to two
above ``next`` and any bitmap, so stale, duplicate and ahead acks are all
covered. The same edge may also add a record and disable a replica, or enable
one with its frontier at any point in [base, next). The pipeline has the two
frontier lanes, the job slot of each replica, the round-robin arbiter, the
read stage and the merge stage, the register file and the valid and full flags,
as described in the next section. The register file returns the word as it was
before the edge at which it is read, and a read and a write of one word at the
same edge is an error, so the model never relies on write-through. A word that
is invalid is undefined in the model, so any use of its stale contents is an
error too.

The reference is a ghost set of held sequences per replica. Each ack is
applied to it in the cycle in which its lane takes it, with the bits outside
[f, next) dropped, and the reference frontier moves to the least sequence not
in the set. The invariants are:

* a frontier is never ahead of the reference, and equals it whenever the
  replica has no bitmap job in flight;
* with no job in flight, the stored bits above the frontier equal the
  reference set exactly, so no stale bit is left after the frontier leaves a
  word or after a disable and enable;
* only the frontier's word is valid, the full flag is set only on a valid
  word, and a full flag means every bit above the frontier is stored;
* a disabled replica has no job and no valid word, and every pipeline stage
  belongs to an issued job.

Back-to-back acks of one replica on one word are covered by the first two
invariants. The ``progress check`` rule runs six cycles without new acks from
every state with work in flight and asserts that every job has finished.

The ack port register is left out. An ack is offered only in a cycle in which
its lane takes it, which is the same as a port register that holds the ack
while ``ackN_ready`` is low.

Results
-------

Runs of ``formal/run_models.sh`` with 4 threads:

========================= ============ ========= ========
Run                       States       Time (s)  Result
========================= ============ ========= ========
``rlu_protocol``          258,648      17        pass
``rlu_protocol_enables``  2,767,712    217       pass
``rlu_ack_pipeline``      248,108      21        pass
========================= ============ ========= ========

The broken model ``tests/cases/murphi_frontier_run.m`` uses the rejected
frontier rule (B plus the run of ones at the bottom of its bitmap). The runner
reports it as failing::

  $ formal/run_models.sh --model tests/cases/murphi_frontier_run.m
  FAIL murphi_frontier_run: exit 1, invariant "frontier never passes a record the replica lacks" failed, see build/model/murphi_frontier_run.log

Its trace and the traces of the other broken variants are listed under
Counterexamples below.

Ack pipeline design
-------------------

Every replica has its own frontier lane in flops, and one shared bitmap
pipeline serves the acks that need stored bits. All six lanes take an ack in
the same cycle.

Both models prove that a replica never has more than one valid word, and it is
always the word that holds its frontier. The reason is that an ack stores bits
only in B's block, and an ack that stores any bit always leaves its new
frontier inside that block: every sequence below B is held, so the new
frontier is at least B, and a bit is stored only above the new frontier.
When the frontier then leaves the block, the word is cleared. So the frontier
walk never needs more than one register file read, and a word above the
frontier's word is never valid.

Stages, counted from the ack port register (cycle 0):

===== ============ ================================================================
Cycle Stage        Work
===== ============ ================================================================
1     Lane         Classify the ack, run the fast path, or hand a job to the bitmap
2     Arbitrate    Round-robin among waiting jobs, drive the read address
3     Read         Capture the 64-bit read data into a register
4     Merge        Merge, find the first zero, update f and the flags, write the word
===== ============ ================================================================

The lane computes, with offsets from the base and the ack masked to
[f, next) using ``next`` of this cycle:

* h, the run of this ack alone from f: everything below max(f, B) is held,
  then the ack's bits extend it inside B's block (a 64-bit priority encode).
* If f's word is invalid, or h has left f's block, the stored bits play no
  part. The lane sets f to h, and clears f's word if h left it. Any held bits
  above h lie in h's block, whose word is invalid, so they are written with a
  full mask by a store job. The lane sets that word's valid flag and its full
  flag (every bit above h set) at once.
* If f's word is valid and full, and the ack covers f itself (h > f), the lane
  moves f to the start of the next block (never beyond ``next``, since a full
  word holds only sequences below ``next``) and clears the word.
* If f's word is valid and the ack covers f, or brings bits above h in f's
  block, the lane hands a merge job to the bitmap pipeline. The job carries
  the ack's bits of f's block.
* Otherwise the ack brings nothing new and is dropped.

A store job only writes the register file. A merge job reads f's word in the
arbitration cycle, captures it in the read cycle, and in the merge cycle takes
the first zero at or above f in (read word OR ack bits). If there is none, f
moves to the start of the next block and the word is cleared. Otherwise the
merged word is written back with a full mask and the full flag is recomputed.
The bit mask of the register file is therefore never needed, and every write
uses an all-ones mask.

Stall: while a replica has a job in flight, its lane takes no further ack and
``ackN_ready`` stays low, for three cycles after the lane cycle. Other
replicas' lanes and jobs go on. Because of this stall no two jobs of one
replica are ever in the pipeline together, so a read never meets a write to
the same word at the same edge, and there is no forwarding. One job is granted
per cycle, so the pipeline serves six replicas at one job per cycle.

Disabling a replica clears its job slot, its valid and full flags, and any of
its jobs in the read or merge stage, in the same cycle. Without that kill, a
job granted before the disable would write the word and set f after the
replica was enabled again.

An ack that uses the bitmap pipeline reaches its frontier update 3 cycles
later than a fast ack, so its commit leaves 11 cycles after the ack instead of
8. This is within the 12-cycle limit when there is no contention, that is when
no other job is waiting at the arbiter and the replica has no job of its own in
flight. Each job waiting ahead of it adds one cycle.

The model drives the read address from the arbiter in the same cycle. If the
register file inputs must come straight from flops, an issue register between
the arbiter and the register file adds one cycle. The stall then lasts four
cycles and the commit leaves 12 cycles after the ack, exactly at the limit.
The model's argument still holds, because the stall covers the extra stage,
but that variant was not run.

Decisions the specification must state
--------------------------------------

1. A replica has at most one valid bitmap word, its frontier's. Bits of the
   frontier's word below the frontier belong to the older lap and are never
   read, because the frontier leaves the word, which clears it, before it
   reaches the newer lap.
2. An ack's bits are cut at the log end L in the cycle in which its lane
   takes it. Bits for sequences that reach the log later are dropped.
3. An ack with B below the base still counts its bits at or above f. With
   B = base - 1 the block can contain the base itself.
4. While a replica has a bitmap job in flight, its lane takes no further ack,
   so its ``ackN_ready`` goes low once the port holds the next beat. The
   Epinal-RLU interface (Acks and frontiers) gives for how long.
5. Disabling a replica cancels its bitmap job wherever it is in the pipeline.
6. A new gap request never overtakes a parked one. It takes a free context
   only when no request is parked, and is parked otherwise.
7. A parked request holds the base, so the check at its grant always passes.
   It is kept as a guard.
8. A replica is enabled at NC. Records below the base can't be replayed, so
   software must bring the replica up to NC by other means before enabling it.
9. A second gap request waiting in the ack port behind a parked one is
   checked when it is taken, not when it arrived. By then the base may have
   passed its F, and it is dropped as ``GAP_INVALID``. This rule was decided
   by reasoning and is not covered by the models.
10. At a restart no ack from before the stop may be applied. An old ack
    that is taken after a record has entered the new log can fall inside the
    new window and move a frontier for a record the replica doesn't hold. The
    ack port registers and lanes are flushed when ``ENABLE`` is cleared, and
    software must make sure that no replica still offers an old ack when it
    sets ``ENABLE``. This was also decided by reasoning and is not in the
    models.

Counterexamples
---------------

The fixed design passes. These traces come from deliberately broken copies,
and each shows what a rule prevents.

Rejected frontier rule (``tests/cases/murphi_frontier_run.m``)
   Records 12 and 13 go out and replica 0 misses 13. Replica 0 acks B = 13
   with bit 0 of block 12 set. B plus the run of ones is 14, so f(0) passes 13,
   which replica 0 doesn't hold.

Parked request not in the base minimum
   Records 12 to 15 go out and replica 0 misses 14 and 15. Replica 0 asks for
   14 twice, which takes both contexts, and a third request for 14 is parked.
   Both contexts replay 14 and every replica acks it, so the base passes 14.
   The parked request is granted for a record below the base.

Frontier leaving a word without clearing it
   Replica 0 misses 14 and holds 15, and acks with bit 1 of block 14 set, so
   15 is stored. After the replay of 14 the frontier moves to 0 and the word of
   block 14 stays valid, which breaks the one-valid-word invariant. One lap
   later that bit would read as held for a record that was never acked.

Enable without clearing the words
   Replica 1 is disabled and enabled at 12, misses 12 and holds 13, and acks
   with bit 1 of block 12 set. It is disabled and enabled again at 12, and
   the bit for 13 is still stored although the replica, brought back to 12,
   doesn't hold 13.

Lane not stalled during its own job
   Replica 1 acks B = 12 with bit 1 set (13 held, 12 missing), so a store job
   is granted. In the next cycle it sends the same ack again, and the lane, now
   seeing a valid word, replaces the store job in flight by a merge job. The
   read and merge stages then belong to a job that no longer exists.

Disable without killing the job in flight
   Replica 1 starts a store job, and is disabled in the cycle in which the job
   is granted. The job stays in the read stage and would write the word and
   the frontier after the disable.

Counterexamples and the bench tests they become
-----------------------------------------------

Each sequence below runs at full size (six replicas, a 512-record log, 48-bit
sequences) in the top-level testbench, and is checked against the reference
model. S is 2^48 - 320, a multiple of 64, so that the runs cross the wrap.

1. **Frontier rule.** With f(2) = S + 64 and L = S + 100, replica 2 holds
   S + 64 to S + 73 and sends B = S + 70 with bits 0 to 9 set. FRONTIER(2)
   must read S + 74. With ``QUORUM`` = 6 and the other replicas at L, record
   S + 74 must not commit until replica 2 acks it.
2. **Missed record below B.** Replica 0 holds S + 64 and misses S + 65, then
   acks B = S + 65 with bit 0 set. f(0) must stay at S + 65.
3. **Parked request and the base.** With 8 contexts and ``rtx_ready`` held
   low, replica 0 misses S + 14 and S + 15 and sends 9 gap requests for
   S + 14 with N = 1 (8 granted, 1 parked) while the other replicas ack
   everything. ``rtx_ready`` then goes high. The base must
   stay at S + 14 until the parked request has been granted and replayed, and
   the replay must carry record S + 14.
4. **Frontier leaves a word.** Replica 3 misses S + 128, holds the rest of
   that block and acks B = S + 128 with bits 1 to 63 set. After the replay of
   S + 128 and an ack of B = S + 129, f(3) must move to S + 192. Two log laps
   later, replica 3 holds S + 1152, misses S + 1153 and acks B = S + 1153 with
   no bits (the same word index as S + 128). f(3) must stop at S + 1153.
5. **Stale bits across enable.** Replica 4 misses S + 200, acks B = S + 200
   with bit 9 set (S + 201 is held), is disabled, and is enabled again after
   NC has reached S + 200. It then acks B = S + 201 with no bits, which must
   move f(4) to S + 201 and no further. With ``QUORUM`` = 2 and one other
   replica at L, S + 201 must commit only once both hold it.
6. **Back-to-back acks on one word.** Replica 1 misses S + 64 and S + 65,
   then sends in consecutive cycles B = S + 64 with bit 5 set and B = S + 64
   with bit 6 set. ``ack1_ready`` goes low while the first one's store job is
   in flight.
   After the replay of S + 64 and S + 65 and an ack of B = S + 69 with no
   bits, f(1) must be S + 71.
7. **Disable during a bitmap job.** Replica 5 sends a selective ack that
   stores bits, and ``REPLICA_EN`` bit 5 is cleared one cycle later, then set
   again. FRONTIER(5) must read NC, and a cumulative ack must then move it as
   if no bit had ever been stored.
8. **Stale and early acks.** With base S + 2000 and L = S + 2400, replica 4 at
   S + 2050 sends B = S + 1100 (no effect, no error) and B = S + 2401
   (``ACK_AHEAD``, no effect).
9. **Latency through the bitmap pipeline.** With every replica idle and
   ``QUORUM`` = 1, replica 0 holds a stored word and sends the ack that fills
   its frontier. ``commit_latency_cycles`` must be 12, and 8 for a fast ack.

Not checked
-----------

The models don't cover the two beats of a replay, the bank timing of catch-up
reads, the commit engine's header buffer, the ``ENABLE`` stop and restart, a
second gap request waiting in the port, gap requests longer than one record,
and the arithmetic of the 48-bit compare in the lane (the models work with
offsets only). The bench covers these.
