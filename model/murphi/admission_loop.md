# Admission loop model

The admission loop reads a T-CONT's state, the freed count of that T-CONT and the drop bit of the context, decides, and writes the state back a few cycles later. Events arrive one per adm_clk cycle, so the next event of the same T-CONT or context is often already in the pipeline when the write lands. The model in `admission_loop.m` steps the RTL pipeline one cycle per rule and checks each decision against the same events processed one at a time.

## Pipeline

| Stage | Work |
|---|---|
| A | Takes the sweep in its slot, which comes every 64 cycles in the RTL and in any cycle in the model, and otherwise an event from the event FIFO. Steps the LFSR 16 times for a first fragment. |
| B | Reads the T-CONT configuration (limit, profile). |
| C | Looks up the profile fields of the frame's color. Reads the T-CONT state (alloc, avg), the freed mirror and the drop bit. |
| R | Registers the RAM outputs, patched with the writes in W and W2 and with the mirror write of the previous cycle. Samples total_freed. Forms u x S. |
| D | Patches again with the write in W. Forms the threshold and the sums that E needs. |
| E | The loop: decision, new alloc, new avg, new drop bit, total_alloc. |
| W | Writes the state and drop bit back and the decision into the decision FIFO. W2 is W one cycle later. |

An operation X reads in C and decides in E. A write from an operation Y that is k operations ahead of X reaches X as follows.

| Distance | Where Y is when X needs it | Source |
|---|---|---|
| 1 | E, while X is in D | W, selected in E by a flag that R computes |
| 2 | W, while X is in D | W, muxed in D |
| 3 | W, while X is in R | W, muxed in R |
| 4 | W2, while X is in R | W2, muxed in R |
| 5 and more | in the RAM | the read itself |

A write and a read of the same address in one cycle never need the RAM's collision behaviour, because every write that X's read could meet is patched. That also holds for the freed mirror, whose write port belongs to the freed-update FIFO.

Distance 1 is the loop itself. To keep it short, D forms both outcomes of the operation ahead: `alloc_a = alloc + n` and `alloc_b = alloc`, the matching occupancies `q_a`, `q_b`, and the cells in use `used_a = total_alloc + n - total_freed`, `used_b`. E then picks with the registered admit of the previous cycle. The limit, reserve and later-fragment tests are compared against `limit - n`, `3072 - reserve - n` and `3072 - n`, formed before E. Only the average needs arithmetic on a forwarded value inside E. The RTL keeps W's new average as a base and a step and subtracts both from `q << 12` in carry-save form, which the model treats as one value.

## What is checked

Each event carries the freed and total freed values that the pipeline read for it. The sequential reference takes the same values, so the check is exact even though frees arrive at any cycle.

- Every event gets the reference decision (verdict and reason).
- The state that E uses (alloc, avg, drop bit, total_alloc, q and cells in use) equals the reference state after all earlier operations.
- When the pipeline is empty, the RAMs equal the reference.
- Cells in use per T-CONT (allocated minus freed by the cell manager) never go below zero, and their sum never passes the buffer size.
- total_alloc minus the cell manager's total freed equals the sum over the T-CONTs.
- The occupancy and cells in use that E sees are never below the true ones, since the mirror only lags the cell manager.
- When the freed-update FIFO is empty, the mirror equals the cell manager's counts.
- From every state the run can reach its end with all decisions given (no stuck state).

## Size and what it leaves out

The model has 2 T-CONTs and 2 contexts (scalarsets), a buffer of 2 cells, a hard limit of 1, a reserve of 0 and events of 1 cell. The average is an integer with W = 1, and the random compare uses a fixed threshold. A run holds 5 events and 1 sweep slot. Counters wrap at 8, which no run reaches. The event FIFO and the freed-update FIFO hold one entry each, and the cell manager may free a cell whenever its FIFO is empty.

`make model` checks 10,805,118 states in 137 s on two threads, with the sweep slot ahead of a waiting event. At commit 68c87bf, whose model is that of release 1.3, the same states took 81 s beside the ownership cuts (`make -j3 model`, load average about 5). A first version without the R stage and with 2 sweep slots took about three minutes for 14.4 million states, so the R stage came with a cut to 1 slot. A version with no bound on the number of events and a 4-entry decision FIFO with backpressure had not finished after ten minutes and 63 million states, so the bound came in and the backpressure went out.

The model does not contain stage B, the LFSR, the multiplier, the configuration table or the register port, since none of them reads or writes loop state. It also leaves out the decision FIFO backpressure (decisions are taken at once), configuration writes, the init sweep, resets, and the arithmetic widths and wrap of the real counters. The Verilator testbench covers those against the bit-exact model.

## Forwarding cut on purpose

The make target also builds a copy with the distance-1 T-CONT forwarding removed (`fwd_tcont` forced false) and requires it to fail. It fails with `alloc forwarding` on two back-to-back later fragments of one T-CONT, where the second fragment used the alloc from before the first. Before the sweep slot was reserved, the shortest failure had a sweep slot ahead of the two fragments. While the model was written, the same cut failed on two back-to-back first fragments of one T-CONT from different contexts, and removing the W2 patch failed on two later fragments of one T-CONT three cycles apart. These three sequences are cases in `tests/cases/adm/forwarding.case`, which the testbench runs at event spacings of 0 to 4 core cycles.

## Decisions made for the model

- Every operation writes the whole T-CONT word (alloc, avg) back. Sweeps write no drop bit. Every event writes its context's drop bit, DISCARD included.
- freed[t] and total_freed that an operation sees come from one snapshot, the mirror after every write up to the end of the cycle in which the operation was in C.
- A sweep slot is taken in the cycle after it falls due, ahead of any event waiting in the event FIFO, which enters one cycle later. The slot may fall due in any cycle, which covers every position of the RTL's fixed slot, and at most one is held.
- A configuration access is performed only when B, C, R and D are empty, and A takes nothing in that cycle. Each event thus uses the configuration that was in place when it was taken.
- An event enters only if the decision FIFO has room for it and for every event in flight, so E and W never stall.
