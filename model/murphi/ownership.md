# Frame and cell ownership model

`ownership.m` is a Murphi model of the messages that move frames and cells between the classifier, admission, the write engine, the cell manager and one egress link. Every unit is a set of rules, and every message between units is a bounded FIFO or a handshake. A rule that receives a message its state does not expect raises an error, so a stray decision, a pop answer with no pop outstanding or an activation of a queue that egress still holds as active all show up as counterexamples.

The model has no clock, so it checks the protocol and two read-then-write hazards, not the cycle timing of the pipelines. Any answer latency of the RTL is one of its interleavings, and the registers in front of the cell manager's pipeline only delay messages.

## What is modelled

The classifier takes fragments on each context. A fragment on an idle context is a first fragment and adds one or more cells, later fragments add zero or more cells, and the end flag returns the context to idle. Every fragment gets an entry in its port's fragment queue, and a fragment that adds cells also sends an event. Ageing and remap aborts put an abort entry in the queue and leave the context discarding until its end fragment.

Admission answers each event in order with one decision (ADMIT, DROP, ABORT, DISCARD) that carries the port. The random WRED drop is a free choice at every first fragment. The free-cell test uses admission's own view, which is the total allocated minus the mirrored freed count.

The write engine takes the head entry of a port once its decision is in. An ADMIT takes exactly the granted cells from the prefetch and links each one behind the context's chain (`fl_pop` and `link_wr`). A second step writes the payload and, at an end fragment, sends the enqueue with the chain's head and last cell. Head-drop (ABORT) and abort entries send the chain to the cell manager as an abort free.

The clock monitor can take a port down at any time. Every fragment entry then queued on that port, the one in progress included, is marked as having lost its payload, and every context of the port gets a stale flush epoch. The flush sweep cleans stale contexts one at a time and aborts any partial frame with an abort entry. The port comes back when no marked entry is left.

The cell manager holds the next pointers, the free list with its prefetch, the queue table, the descriptors with each frame's last cell, and the freed counters. An enqueue stores the descriptor and last cell at the head cell and appends the frame to its queue.

Egress is one link with its DRR scheduler and frame reader. The scheduler peeks the head of a queue that it sees as active and holds the answer (head cell, last cell, cells and context). When the reader has room it hands the frame over and pops it, naming the frame's last cell. The pop answers with the queue's new head, its descriptor and last cell, or with empty. The scheduler can take that new head at once, or end the round, drop the answer and peek the queue again later. The reader holds at most two frames, the one it reads and the one taken next. It walks the chain of its oldest frame, checks every cell's data tag and that the walk ends at the frame's last cell, and sends the free, which it may do as soon as the frame is taken and its pop sent. The cell manager splices a free only while no pop of the link waits to be accepted or is between its read and its write, which is what its arbiter does by holding a link's free behind that link's waiting pop. The splice puts the chain onto the free list and sends the freed counts after it. Setting `FREE_AFTER_POP` makes the reader hold each free until the pop has written the queue entry, as the egress RTL does, which only removes interleavings. Activations and pop answers reach egress through one FIFO, in the order in which the pipeline produced them.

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
| Egress gets no activation for a queue it holds as active, no pop answer without a pop, and no peek answer from an empty queue | egress rules |
| Frames leave in commit order per context and per queue | scheduler, from sequence numbers in the descriptor |
| Every cell of a frame holds that frame's data, in order, and the chain ends at the last cell of the answer | reader, from a data tag per cell |
| No link or enqueue overwrites a live next pointer, and no walk reads an unlinked one | asserts, and reads of undefined values |
| No deadlock, and every state can drain to an empty system with all cells free | deadlock detection (stuck) and a liveness property |
| The cut reaches a pop that meets an enqueue between its read and its write, a reader holding two popped frames, and an activation waiting behind the empty pop answer of its queue | cover properties, where the cut has them |

Fields that hold no information are undefined (free cells' tags and descriptors, stale next pointers, empty channel slots, idle pipeline registers, the sequence numbers of a frame once taken). This keeps equal states equal, and any read of such a field is an error in rumur. Cells are a scalarset, so states that differ only by cell numbering are merged.

## Cuts and results

The model as written (2 contexts, 4 cells, up to 2 cells per fragment, fragment queues of 3, every abort source, the whole egress side) does not finish in five minutes. `make model` checks four cuts of it, each set by overriding constants in `mk/cellmgr.mk`. Every cut has one port, one T-CONT, fragment queues of 2 entries and one slot in every channel between the write engine, the cell manager and admission. The prefetch holds 2 cells, except in the clock-loss and egress cuts where it holds one.

The pop and free split made every cut larger, the one-context cut from 276,159 to 1,752,423 states, and letting the reader send a free before its pop has written the queue entry took it to 1,915,540. In a trial run of the same model before the covers were added, the two-context cut with a one-frame reader, answers without latency and no early round end still took 338 s for 4,155,994 states, because the reader's free stayed in flight. The two-context and clock-loss cuts therefore shorten the egress side further. In them an answer reaches egress in the same step as the pipeline write that makes it, the reader's free is spliced in the step that sends it, the reader holds one frame, and a round never ends before its head is taken. The one-context cut keeps the egress side in full, and so does the egress cut, which pays for it with 3 cells.

| Cut | Contexts | Cells | Cells per fragment | Abort sources | Egress side | States | Time |
|---|---|---|---|---|---|---|---|
| one context | 1 | 4 | 1 to 2 | head-drop, ageing or remap, clock loss, random drop | full | 1,915,540 | 134 s |
| two contexts | 2 | 4 | 1 | head-drop | shortened | 2,123,526 | 168 s |
| clock loss | 2 | 3 | 1 | head-drop, clock loss | shortened | 3,490,333 | 196 s |
| egress | 2 | 3 | 1 | head-drop | full | 1,895,592 | 129 s |

The figures come from `make build/cellmgr/murphi/model.ok` at commit 24e4ee9 with two threads per cut, on the model in which the reader may free a frame as soon as its pop is sent and the cell manager keeps the free behind the pop. No cut found an error, and every cover was reached (a pop met an enqueue between its read and its write in 90,470, 238,536, 246,812 and 85,504 states). In the shortened cuts the covers of a two-frame reader and of a waiting activation hold trivially, because those cuts have neither. The shortened cuts splice a free as it is sent, so there the free waits for the cell manager's condition before it leaves the reader, and they have the same states as before. The whole target took 13 min 23 s, including the compiling of seven verifiers and the three broken copies. The clock-loss cut is the closest to its five-minute limit. With the reader holding each free until its pop had written the queue entry (commit e6cd433), the one-context and egress cuts had 1,752,423 and 1,731,976 states, and before the pop and free split the first three cuts had 276,159, 1,201,294 and 2,037,245 states.

What the cuts leave out:

* two contexts together with ageing aborts or random drops;
* grants of more than one cell while two contexts compete for the free list;
* four cells or clock loss together with two contexts and the whole egress side (a reader that holds two frames, answers and frees in flight, rounds that end early);
* more than one port or T-CONT, so per-port decision matching is checked only in the sense that decisions of one port fill its entries in order;
* the second egress link, since each queue belongs to one link, and with it the order of the two links' requests in the arbiter;
* peek answers in flight (a peek is answered in the step that sends it, which is safe because nothing but egress removes a frame and egress has one request outstanding), and the per-queue copy of the head descriptor, since a peek reads the descriptor at the head cell;
* a stale context met by a fragment before the sweep reaches it, which gives the same entries in the same order as the sweep followed by a discarded fragment;
* discarded fragments, which hold no cells and are not modelled;
* admission latency (admission answers when the event is sent, so only the decision channel is modelled), the hard limit and the reserve;
* core and tx resets, and frames lost with them;
* payload, except one data tag per cell;
* wrap of the 16-bit counters (counts are kept relative to the mirror).

## Broken copies

`make model` runs three broken copies of the one-context cut on one thread, so that each trace is a shortest one, and fails unless each of them fails on the expected check.

With `FORWARD` set to false, the pop writes back the queue entry it read at accept. The copy fails after 16 rules. Two single-cell frames A and B of one context are admitted and committed, A is enqueued and activates the queue, egress peeks A, takes it and pops it, and the pop is accepted. B's enqueue then links `next[last of A]` and raises the frame count to 2, and the pop writes back a count of 0 and answers empty. B is lost with its cell, and the check of allocated minus freed fails.

With `FREE_BEHIND_POP` set to false, the cell manager splices a free whenever it has one, while the reader still sends it as soon as it holds the frame. The copy fails after 10 rules on the splice check. A single-cell frame is committed and enqueued, egress takes the activation, peeks the frame, takes it and pops it, the reader sends the free before the pop is accepted, and the free is spliced. The cell is then back in the free list while it is still the head of its queue, and a later splice or refill can write the `next[last]` that the pop is about to read. The make target also accepts a failure on a cell with more than one owner. An earlier version of this copy, in which the reader's early free alone was the fault and nothing held it back, failed after 9 rules on a cell with more than one owner, the queue and the free in flight.

With `ANSWER_ORDER` set to false, an activation reaches egress as soon as its enqueue writes the queue table, while pop answers wait in the answer FIFO. The copy fails after 15 rules: A and B are committed as above, A's enqueue activates the queue, egress peeks A, takes it and pops it, the pop empties the queue and its answer waits, and B's enqueue finds the queue empty and raises an activation that egress receives while it still holds the queue as active.

The three sequences are written out as directed cases for the cell manager testbench in `tests/cases/cellmgr/`.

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
10. Egress has one request outstanding per link. It peeks only a queue that it sees as non-empty, pops only the head frame of its latest answer for that queue, and sends no other request on that link until the pop is answered. It may take the new head of a pop answer at once, or drop it and peek again.
11. A frame belongs to its queue until the pop writes the queue entry, and to its reader from then until its free is spliced. The free of a frame must therefore reach the pipeline after the pop of that frame. The cell manager's arbiter never grants a link's free while a pop of that link waits in its request register, and once the pop is in the grant register or the pipeline, the pipeline order keeps the free behind it. Egress may send the free from the cycle of the pop on, and holding it until the pop answer, as egress does, is no longer needed.
12. A reader holds at most two popped frames, and the scheduler takes a head only when the reader has room. More frames per reader are not checked.
13. The free list appends freed chains at its tail. When a splice finds the list empty, counting the cell a refill takes in the same cycle, the chain's head becomes the list head and the refill's returning read is dropped.
