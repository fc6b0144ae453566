# Full run 32: flops in front of the refill copy and the free-list allow

Commit 3f995ea is full run 31's RTL with VERSION 0x00010600, the refill copy
of the next pointers written a cycle late from flops (with the refill rule
that keeps a refill behind that write), and the free-list allow and pop
flags formed a cycle ahead. `make release-all` in a clean checkout of
3f995ea:

    commit 3f995ea8177469234806fd3542affeb31baab083
    netlist sha256 e2211b90eb6659006fb674fcf8ab7c32968f59c209e4c59b2648cda65c39372b

| Clock, MHz | Target | g8_s1 | g8_s2 | g8_s3 | g8_s4 | g7_s1 | g7_s2 | g7_s3 | g7_s4 |
|---|---|---|---|---|---|---|---|---|---|
| adm_clk | 75 | 113.37 | 117.11 | 112.85 | 108.85 | 87.77 | 98.55 | 93.56 | 100.54 |
| core_clk | 100 | 101.90 | 118.65 | 113.22 | 118.57 | **94.23** | 105.95 | 107.26 | **89.02** |
| rx_a_clk | 125 | 192.09 | 175.10 | 196.39 | 188.71 | 159.95 | 168.15 | 161.11 | 162.21 |
| rx_b_clk | 125 | 162.34 | 169.41 | 164.53 | 164.02 | 157.01 | 156.96 | 143.18 | 150.65 |
| tx_clk | 125 | 175.28 | 174.49 | 169.55 | 166.44 | 148.02 | 161.71 | 148.21 | 143.93 |

Hold is met and the crossing check passes on all eight runs (3,975 paths,
none over). Grade 8 meets every clock on all four seeds, grade 7 on seeds 2
and 3, with no endpoint of core_clk above 9.6 ns on either. The next-pointer
write enable and the free-list pick loop of run 31 are gone from the lists.
Utilization on g8_s1: 47,593 LUT4, 35,879 FF, 192 EBR.

## Worst core_clk paths, grade 7 seeds 1 and 4

| Run | Endpoints over 9.6 ns | Worst |
|---|---|---|
| g7_s1 | 81, nearly all the free-list lengths, their one and any flags and their enables | `free_list[1].one_next` 10.61 ns |
| g7_s4 | 47, the classifier's header pick into the stage I registers (10 endpoints, 11.23 ns the worst), then the free-list lengths as on seed 1 | 11.23 ns |

The lengths are updated by a splice, which waits for the completion of stage
C (the stall of a link write, the spare freed-count register), and by the
refill, whose decision now also weighs the refill rule and the turn of the
lists.

## Fix

The review of the change found two faults that the next RTL fixes as well
(design review table, DR-60 and DR-61): the lists take turns when both can
refill, and the write engine makes at most three free-list grants in a row
(deac372). Commit 05b8d26 counts a splice into its list's length a cycle
late from registers, in the cycle in which that list cannot refill anyway,
so the lengths no longer wait for stage C. That is full run 33. The
placement of grade 7 seed 1 is `full-run32.png`.
