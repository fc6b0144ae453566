# Frame and cell ownership model

`ownership.m` is a Murphi model of the messages that move frames and cells between the classifier, admission, the write engine, the cell manager and one egress link. Every unit is a set of rules, and every message between units is a bounded FIFO or a handshake. A rule that receives a message its state does not expect raises an error, so a stray decision, a pop answer with no pop outstanding or an activation of a queue that egress still holds as active all show up as counterexamples.

The model has no clock, so it checks the protocol and two read-then-write hazards, not the cycle timing of the pipelines. Any answer latency of the RTL is one of its interleavings, and the registers in front of the cell manager's pipeline only delay messages. The DRR deficits, laps and passes are not modelled either. Whether a head fits is a free choice at every visit, so the model covers every order of takes and round ends that DRR can produce, and checks nothing about shares.

## What is modelled

The classifier takes fragments on each context. A fragment on an idle context is a first fragment and adds one or more cells, later fragments add zero or more cells, and the end flag returns the context to idle. Every fragment gets an entry in its port's fragment queue, and a fragment that adds cells also sends an event. Ageing and remap aborts put an abort entry in the queue and leave the context discarding until its end fragment.

Admission answers each event in order with one decision (ADMIT, DROP, ABORT, DISCARD) that carries the port. The random WRED drop is a free choice at every first fragment. The tests use admission's own view, in which the occupancy and the free cells come from the allocated counts less the mirrored freed counts. A first fragment meets the hard limit of its T-CONT and then the reserve, which an express first fragment skips while it still needs `free >= n`. A later fragment commits while `free >= n + h`, with h the express headroom for a normal T-CONT and 0 for an express one. The hard limit, the reserve and the headroom are constants of the cut, and only the T-CONTs that may be express have a limit and a longest frame (`LIMIT`, `FRAME_CELLS`).

The write engine takes the head entry of a port once its decision is in. An ADMIT takes exactly the granted cells from the prefetch and links each one behind the context's chain (`fl_pop` and `link_wr`). A second step writes the payload and, at an end fragment, sends the enqueue with the chain's head and last cell. Head-drop (ABORT) and abort entries send the chain to the cell manager as an abort free.

The clock monitor can take a port down at any time. Every fragment entry then queued on that port, the one in progress included, is marked as having lost its payload, and every context of the port gets a stale flush epoch. The flush sweep cleans stale contexts one at a time and aborts any partial frame with an abort entry. The port comes back when no marked entry is left.

The cell manager holds the next pointers, the free list with its prefetch, the queue table, the descriptors with each frame's last cell, and the freed counters. An enqueue stores the descriptor and last cell at the head cell and appends the frame to its queue.

Egress is one link with a DRR list, an express list and a frame reader. Every list entry holds its queue and, once known, its head frame (head cell, last cell, cells and context). An activation reads the class of its T-CONT and joins the list of that class with no head. Both lists are served at their head entry. An entry with no head asks for it with a head request, which is answered in the step that sends it. That is safe because nothing but the link removes a frame and the link keeps one request open. A known head is taken into the reader when the reader has room and no request is open, and the pop is sent for it. The pop answers with the queue's new head, its descriptor and last cell, or with empty. A DRR queue waits for that answer as in the pending register, and the answer writes it back to the tail of the DRR list with the new head, or drops it if the queue ran empty. An express queue goes back to the tail of the express list in the same way. A DRR queue whose round goes on from the pop answer is thus modelled as a write-back followed by the next visit, which only changes the order of the DRR queues. A DRR head that does not fit goes back to the tail with its head, unless its queue is alone in the list and gets its rounds back to back.

A known head in the express list holds every DRR take, and nothing else. DRR head requests, requeues and the pending register's write-back go on. The class of a T-CONT can be written at any time, so every read of it is a free choice for the T-CONTs that may be express (`EXPRESS_TCONTS`), and the class needs no state. Admission reads it at every event and egress at every activation, at every DRR visit and at every express turn. A visit that reads express moves the queue to the tail of the express list, and a turn that reads normal moves it to the DRR list, each with no head, as an activation joins. A turn reads the class before its take, so a queue with its pop open stays where it is until the answer.

While the link is paused nothing is taken. A list whose heads are all known stops turning. Otherwise the entry at its head asks for its head frame, and a known head is written back to the tail (a rotation), so every head is asked for and held during the pause.

The reader holds at most two frames, the one it reads and the one in the reader slot. It walks the chain of its oldest frame, checks every cell's data tag and that the walk ends at the frame's last cell, and sends the free, which it may do as soon as the frame is taken and its pop sent. The cell manager splices a free only while no pop of the link waits to be accepted or is between its read and its write, which is what its arbiter does by holding a link's free behind that link's waiting pop. The splice puts the chain onto the free list and sends the freed counts after it. Setting `FREE_AFTER_POP` makes the reader hold each free until the pop has written the queue entry, as the egress RTL does, which only removes interleavings. Activations and pop answers reach egress through one FIFO, in the order in which the pipeline produced them.

Two hazards are modelled with a read step and a later write step, with other rules allowed in between:

* a pop reads the queue entry and `next[last]` when it is accepted and writes the queue entry later, while an enqueue can link `next[tail]` in between;
* a free-list refill reads `next[head]` when it takes the head cell and loads the new head later, while a splice can append a chain in between.

## Checks

| Check | Where |
|---|---|
| Every cell has exactly one owner: the free list or prefetch, one open chain, one queued frame, one frame popped and held by the reader, or one free in flight whose pop has written the queue entry (a free sent earlier leaves the frame with its queue) | invariant, walks every structure through the next pointers |
| A free is spliced only after the pop of its frame | splice |
| Free cells plus chained cells equal the total | invariant |
| Allocated minus freed equals cells in use plus cells granted and not yet taken, per T-CONT | invariant |
| Admission never counts more cells in use than exist, and its free cells never exceed what the free list holds less the grants not yet taken | invariant and in admission |
| Every decision in flight has a waiting entry of its port | invariant |
| A pop removes the head frame of its queue and moves the head through a linked next pointer | pop write |
| Egress gets no activation for a queue it holds as active, no pop answer without a pop, and no head answer from an empty queue | egress rules |
| The link holds every queue at most once (in a list or with its pop open), exactly while its non-empty bit is set, and every head frame it holds is the head of its queue | invariant |
| No express fragment is refused for lack of buffer when the headroom covers every T-CONT that may be express (`SIZED`) | admission |
| Frames leave in commit order per context and per queue | scheduler, from sequence numbers in the descriptor |
| Every cell of a frame holds that frame's data, in order, and the chain ends at the last cell of the answer | reader, from a data tag per cell |
| No link or enqueue overwrites a live next pointer, and no walk reads an unlinked one | asserts, and reads of undefined values |
| No deadlock, and every state can drain to an empty system with all cells free, with the express class holding DRR and with the link paused | deadlock detection (stuck) and a liveness property |
| The cut reaches a pop that meets an enqueue between its read and its write, a reader holding two popped frames, an activation waiting behind the empty pop answer of its queue, an express pop, a known express head, a head request while paused, a known express head holding a DRR take, a normal later fragment meeting NO_BUFFER, and express cells in the reserve | cover properties, where the cut has them |

Fields that hold no information are undefined (free cells' tags and descriptors, stale next pointers, empty channel slots, idle pipeline registers, the head of a list entry that has none, the open request while none is open, the sequence numbers of a frame once taken). This keeps equal states equal, and any read of such a field is an error in rumur. Cells are a scalarset, so states that differ only by cell numbering are merged.

## Cuts and results

The model as written (2 contexts, 4 cells, up to 2 cells per fragment, fragment queues of 3, every abort source, the whole egress side, the express class and the pause) does not finish in five minutes. `make model` checks six cuts of it, each set by overriding constants in `mk/cellmgr.mk`, and runs each cut on two threads, so `make -j2 model` keeps two cuts going at a time on four cores. Every cut has one port, fragment queues of 2 entries and one slot in every channel between the write engine, the cell manager and admission. The prefetch holds 2 cells, and one in the clock-loss, egress and two-queue cuts.

The first four cuts have one T-CONT in the normal class, as the cuts of release 1.2 had. A pause adds nothing to a single queue but held takes, because a rotation of a one-entry list changes nothing and a head request is allowed in any case, so they leave the pause out too. The express cut has one T-CONT whose class changes, with the whole egress side. The two-queue cut has an express-capable T-CONT 0 and a normal T-CONT 1 on the link, the pause and the headroom rule. T-CONT 0 has a hard limit of 1 cell and frames of up to 2 cells, so the headroom must be at least 1 + 1 x (2 - 1) = 2 cells, and the cut sets the headroom and the reserve to 2 of its 4 cells. Normal traffic then holds at most 2 cells, and T-CONT 0 can take the other 2.

Three cuts shorten the egress side. In all three an answer reaches egress in the same step as the pipeline write that makes it, and the reader's free is spliced in the step that sends it. In the two-context and clock-loss cuts, as before, the reader also holds one frame and a round never ends before its head is taken, while the two-queue cut keeps the reader slot beside the reader and lets rounds end early. Two latencies of the cell manager are also left out where the cut has no room for them. Without `COUNT_LATENCY` the freed counts reach admission in the step of their splice, and without `REFILL_LATENCY` a refill loads the new free-list head in the step of its read. The one-context cut keeps the refill, and every cut but the one-context and clock-loss cuts keeps the freed counts in flight.

| Cut | Contexts | T-CONTs | Cells | Cells per fragment | Abort sources | Egress and cell manager | Express class | States | Time | Load average |
|---|---|---|---|---|---|---|---|---|---|---|
| one context | 1 | 1 | 4 | 1 to 2 | head-drop, ageing or remap, clock loss, random drop | full, freed counts without latency | none | 1,106,582 | 94 s | 14.43 to 13.96 |
| two contexts | 2 | 1 | 4 | 1 | head-drop | shortened, refill without latency | none | 1,061,958 | 106 s | 13.36 to 11.95 |
| clock loss | 2 | 1 | 3 | 1 | head-drop, clock loss | shortened, freed counts and refill without latency | none | 1,236,928 | 81 s | 13.18 to 11.95 |
| egress | 2 | 1 | 3 | 1 | head-drop | full, refill without latency | none | 911,478 | 83 s | 13.74 to 27.93 |
| express | 1 | 1 | 4 | 1 | head-drop | full | class changes | 451,964 | 42 s | 13.74 to 22.58 |
| two queues | 2 | 2 | 4 | 1 | head-drop, NO_BUFFER | answers and frees at once, refill without latency | class changes on T-CONT 0, pause, headroom 2, reserve 2, limit 1 | 910,012 | 138 s | 27.93 to 35.08 |

The figures come from `make -j2 model` at commit 884abf9, two cuts at a time with two threads each, on a machine shared with other engineers' builds. The load average is the one-minute figure on 15 cores as each cut started and ended, 12 to 35 in this run. No cut found an error, and every cover was reached, since rumur counts a cover that is never hit as an error (a pop met an enqueue between its read and its write in 65,180, 119,268, 102,624, 42,752, 23,880 and 14,362 states, in the order of the table). In cuts without the express class, the pause or the headroom, those covers hold trivially, and so do the covers of a two-frame reader in the two-context and clock-loss cuts and of a waiting activation in the shortened cuts. About half of each time is the liveness check that follows the search. The whole target took 10 min 35 s, with the admission loop model, the compiling of thirteen verifiers and the seven broken copies. An earlier run of the first five cuts, with the same states, at a load average of 16 to 21 took 133, 146, 112, 97 and 50 s.

Every cut stays inside its limit by its size alone, because `make model` gives each cut 300 s of wall time. The largest times seen were 146 s for the two-context cut in the earlier run, at a load average of about 18, and 138 s for the two-queue cut in this one, while the load average rose from 28 to 35. Every cut thus kept more than half of its limit at every load we saw. The two-queue cut took 117 s on a machine with a load average of 8 to 11, where each thread had a core of its own. Scaled by the share of a core that a load above 15 leaves each thread, the two-context cut would reach its time-out at a load average of about 37. The two-queue run at 35 shows that estimate to be on the safe side, so a `make model` that fails by time-out points at a machine loaded well beyond these runs, or at a model that grew.

The clock-loss cut was the closest to its limit (183 to 196 s, and 202 s in a run at commit e90c7a8 while the load average rose from 5 to 9). It now leaves out the lag of the freed counts and the refill latency, which the other cuts check, and its states fall by a factor of 2.8. The one-context, two-context and egress cuts shed one of the two latencies each, so that the express class and the new cuts fit beside them. With the same constants the new model has slightly fewer states than the old one (1,839,686 for the one-context cut with both latencies, 165 s at a load average of 6 to 17), because a queue alone on its link now keeps its head between rounds, as the RTL does, where the old model could drop it at a round end and ask again. With the express class, the one-context cut grew past 3.2 million states in 165 s before we stopped it, which is why the class has cuts of its own.

| Cut | States at e90c7a8 | Time at e90c7a8 (load 4 to 11) | States at 884abf9 | Time at 884abf9 (load 12 to 35) |
|---|---|---|---|---|
| one context | 1,915,540 | 142 s | 1,106,582 | 94 s |
| two contexts | 2,123,526 | 161 s | 1,061,958 | 106 s |
| clock loss | 3,490,333 | 202 s | 1,236,928 | 81 s |
| egress | 1,895,592 | 131 s | 911,478 | 83 s |
| express | | | 451,964 | 42 s |
| two queues | | | 910,012 | 138 s |

At commit 68c87bf, whose model and RTL are those of release 1.3, `make -j3 model` on a fresh machine gave the same states for every cut in 68 s (one context), 83 s (two contexts), 66 s (clock loss), 67 s (egress), 32 s (express) and 130 s (two queues), with a load average of 5 to 9 as the cuts started, beside other place-and-route and simulation runs. The whole target took 6 min 19 s, and every broken copy failed on its expected check.

What the cuts leave out:

* two contexts together with ageing aborts or random drops;
* grants of more than one cell while two contexts compete for the free list;
* four cells or clock loss together with two contexts and the whole egress side (a reader that holds two frames, answers and frees in flight, rounds that end early);
* the free-list refill hazard together with two contexts or clock loss, and the lag of the freed counts together with clock loss or with the one-context cut's abort sources;
* the express class together with clock loss, ageing, random drops, grants of two cells or two contexts of one T-CONT;
* answers and frees in flight together with two queues;
* more than two T-CONTs, and more than one port, so per-port decision matching is checked only in the sense that decisions of one port fill its entries in order;
* the DRR deficits, laps, passes, missed laps and extra rounds, since a fit is a free choice, and with them the DRR shares and the rule that a class change joins with a deficit of zero;
* a DRR queue that takes the new head from its pop answer within its round, which is modelled as the pending write-back followed by a visit;
* the second egress link, since each queue belongs to one link, and with it the order of the two links' requests in the arbiter;
* head answers in flight (a head request is answered in the step that sends it, which is safe because nothing but egress removes a frame and egress has one request open), and the per-queue copy of the head descriptor, since a head request reads the descriptor at the head cell;
* the latency of the express class, the flop between the express list and the DRR take logic, and the order of an express and a DRR request that are due in the same cycle, which are cycle timing;
* a stale context met by a fragment before the sweep reaches it, which gives the same entries in the same order as the sweep followed by a discarded fragment;
* discarded fragments, which hold no cells and are not modelled;
* admission latency (admission answers when the event is sent, so only the decision channel is modelled), WRED other than the random drop, and a hard limit on the normal T-CONTs;
* core and tx resets, and frames lost with them;
* payload, except one data tag per cell;
* wrap of the 16-bit counters (counts are kept relative to the mirror).

## Broken copies

`make model` runs seven broken copies on one thread, so that each trace is a shortest one, and fails unless each of them fails on the expected check. The first three break the one-context cut.

With `FORWARD` set to false, the pop writes back the queue entry it read at accept. The copy fails after 16 rules. Two single-cell frames A and B of one context are admitted and committed, A is enqueued and activates the queue, egress asks for A's head, takes it and pops it, and the pop is accepted. B's enqueue then links `next[last of A]` and raises the frame count to 2, and the pop writes back a count of 0 and answers empty. B is lost with its cell, and the check of allocated minus freed fails.

With `FREE_BEHIND_POP` set to false, the cell manager splices a free whenever it has one, while the reader still sends it as soon as it holds the frame. The copy fails after 10 rules on the splice check. A single-cell frame is committed and enqueued, egress takes the activation, asks for the head, takes it and pops it, the reader sends the free before the pop is accepted, and the free is spliced. The cell is then back in the free list while it is still the head of its queue, and a later splice or refill can write the `next[last]` that the pop is about to read. The make target also accepts a failure on a cell with more than one owner. An earlier version of this copy, in which the reader's early free alone was the fault and nothing held it back, failed after 9 rules on a cell with more than one owner, the queue and the free in flight.

With `ANSWER_ORDER` set to false, an activation reaches egress as soon as its enqueue writes the queue table, while pop answers wait in the answer FIFO. The copy fails after 15 rules: A and B are committed as above, A's enqueue activates the queue, egress asks for A's head, takes it and pops it, the pop empties the queue and its answer waits, and B's enqueue finds the queue empty and raises an activation that egress receives while it still holds the queue as active.

The three sequences are written out as directed cases for the cell manager testbench in `tests/cases/cellmgr/`. The other four copies break the rules of the express class.

With `TURN_BEFORE_TAKE` set to false (express cut), an express turn reads the class after its take, and a read of normal moves the queue to the DRR list with its pop still open. The answer of that pop is then dropped by the express side. The copy fails after 12 rules on the check that the non-empty bit matches what the link holds. One single-cell frame is committed and enqueued, its activation reads express and joins the express list, the express head request names the frame, the express take sends its pop, the late class read moves the queue to the DRR list, and the pop empties the queue. Egress clears the non-empty bit while the DRR list still holds the queue, whose next visit would send a head request to an empty queue.

With `HEADROOM_RULE` set to false (two-queue cut), a normal later fragment commits while `free >= n`. The copy fails after 14 rules with an express fragment refused for lack of buffer. T-CONT 0 starts a frame with a first fragment of one cell while its class reads normal (free 4 to 3). T-CONT 1 starts a frame (free 3 to 2) and adds two later fragments of one cell (free 2 to 1 and 1 to 0), which the headroom would have stopped at free 2 with NO_BUFFER. T-CONT 0 then reads express, and its later fragment of one cell meets free 0.

With `PENDING_RUNS` set to false and the classes fixed (two-queue cut, T-CONT 0 always express), the express class freezes DRR, its pending register included, while the express list holds a queue, as in the failing case of DR-41 (design review table). The copy fails the liveness check, every state can drain, after exploring 572,188 states. Its trace of 31 rules ends in a state from which no drain is possible. A single-cell normal frame of T-CONT 1 is activated in the DRR list, asked for, taken and popped, and its queue waits in the pending register for the pop answer. An express frame of T-CONT 0 is committed and its activation joins the express list before that answer. The pop can still be accepted, but its answer cannot be taken while the pending register is frozen, so the open request never closes, and the express head request waits for it. The trace also carries an earlier normal frame of T-CONT 1 that leaves first. The classifier can still send and drop frames, so the model is never stuck, and only the liveness check sees the deadlock.

The last copy runs with three T-CONTs (3 cells, single-cell frames on T-CONTs 0 and 1, a hard limit of 1 on both, and T-CONT 2 normal) and the headroom and reserve sized for one express T-CONT (1 cell), as when software keeps one T-CONT express at a time and moves the bit from T-CONT 0 to T-CONT 1. It fails after 11 rules. T-CONT 2 starts a frame (free 3 to 2) and adds a later fragment of one cell (free 2 to 1, which the headroom of 1 allows). T-CONT 0 reads express and is admitted for its one cell (free 1 to 0). T-CONT 1 then reads express, and its first fragment meets free 0. The trace is what the device does when the express bit of T-CONT 0 is cleared and that of T-CONT 1 set between the two first fragments, while the frame of T-CONT 0 still holds its cell. The headroom must therefore cover every T-CONT that can be express while it holds cells, not only the T-CONTs that are express at the moment.

We also ran the express cut once with `MOVE_KEEPS_HEAD` set, so that a class change joins the other list with its head frame, and it passed (431,844 states). A head held by the link can only go stale through a pop of the same queue, and the link holds each queue once. Joining with no head is therefore kept for the deficit (design review table, DR-43) and so that a change joins exactly as an activation does, not for ownership. This run is not part of `make model`.

## Rules we had to decide

These rules are needed for the checks to pass, and the cell manager and its neighbours must keep them.

1. A decision fills the oldest fragment entry of its port that waits for one. A decision with no waiting entry is an error.
2. The write engine takes exactly the granted cells when the decision is applied and links them at once, so an open chain always holds the cells admission has counted for it. A first fragment that finds an open chain on its context is an error.
3. An entry whose port went down still waits for its decision. If the decision grants cells, they are taken and linked like any others, and then the whole chain of the context is freed. The context's write state then discards, unless that entry was the end fragment.
4. Abort entries (stale epoch, ageing, remap) travel in the fragment queue in order with the fragments. They free the context's chain if one is open and do nothing otherwise. Abort entries that were queued when the port went down are processed as usual.
5. The port's flush handshake completes only when no entry that lost its payload is left in its fragment queue.
6. A freed-count update is sent only after the chain is back in the free list, and it carries absolute counts. Admission's free count therefore lags the free list and never exceeds it.
7. An enqueue to an empty queue sets its head and tail and raises an activation. Otherwise it writes `next[tail]` with the new head. The enqueue stores the frame's last cell beside its descriptor.
8. A pop takes its queue entry and `next[last]` through the same forwarding as the other operations. When frames remain, the new head is `next[last]` as it stands after every enqueue ahead of the pop, and the answer carries that head's descriptor and the last cell stored by its enqueue.
9. Activations and pop answers leave the cell manager in pipeline order. Because they are separate strobes, an activation leaves in a later cycle than the answer of a pop ahead of it, never in the same cycle. Egress keeps one non-empty bit per queue, set by an activation and cleared by a pop answer that reports empty, and an activation of a queue whose bit is set is an error.
10. Egress has one request open per link, shared by the head requests and pops of both lists. It asks for the head only of a queue that it holds in a list, keeps the answer in the list entry, pops only the head frame that the entry holds, and sends no other request on that link until the pop is answered. A pop answer gives the queue its new head, which the queue keeps when it goes back to its list.
11. A frame belongs to its queue until the pop writes the queue entry, and to its reader from then until its free is spliced. The free of a frame must therefore reach the pipeline after the pop of that frame. The cell manager's arbiter never grants a link's free while a pop of that link waits in its request register, and once the pop is in the grant register or the pipeline, the pipeline order keeps the free behind it. Egress may send the free from the cycle of the pop on, and holding it until the pop answer, as egress does, is no longer needed.
12. A reader holds at most two popped frames, and the scheduler takes a head only when the reader has room. More frames per reader are not checked.
13. The free list appends freed chains at its tail. When a splice finds the list empty, counting the cell a refill takes in the same cycle, the chain's head becomes the list head and the refill's returning read is dropped.
14. The link holds every queue at most once: in the DRR list, in the express list, or with its pop open. An activation, a pop answer that leaves frames and a class change each write the queue to one list, and a queue with its pop open goes back only with its answer.
15. A queue changes list only at a DRR visit, which reads the class with the quantum, or at an express turn, which reads it before its take. A class read that lands after the take must leave the queue where it is until the pop answer.
16. A class change joins the other list with no head frame, as an activation does. The ownership checks also pass with the head kept, so this rule serves the deficit and a single way of joining a list.
17. A known express head holds DRR takes and nothing else. Head requests, requeues and the pending register go on, and the pending register takes its pop answer and writes the queue back while the express class holds DRR. An express take waits only for the open request.
18. While the link is paused nothing is taken. The entries of both lists ask for their heads through the one open request and keep them, and a list whose heads are all known stops turning.
19. An express first fragment meets the hard limit and then `free >= n`, and a normal later fragment commits only while `free >= n + h`. The headroom must cover every T-CONT that can be express while it holds cells, with the reserve at least the headroom. A T-CONT that leaves the express class keeps the cells it took from the headroom until they are freed.
