# Grade 7 with other placer and router settings

After three RTL attempts at grade 7 core_clk on the committed seed (runs 7, 8 and 9), we tried the flow settings instead, on the unchanged netlist of run 7 (sha256 `f1cb129f180c2833...`, commit 3c9283e) and the same LPF and EBR floorplan. Every run below is grade 7. The reference is run 7 itself, which was reproduced exactly for seed 1 (`runs/crossing-check-arrival.md`).

| Settings | Seed | core_clk | tx_clk | adm_clk | rx_a_clk | rx_b_clk | Result |
|---|---|---|---|---|---|---|---|
| static placer, router1 (committed) | 1 | **99.17** | 144.07 | 98.57 | 151.01 | 143.47 | core_clk missed |
| static placer, router1 (committed) | 2 | **99.84** | 152.56 | 92.96 | 146.86 | 146.26 | core_clk missed |
| heap placer, timing weight 30, router1 | 1 | **91.90** | **121.27** | 95.34 | 156.52 | 160.13 | two clocks missed |
| heap placer, timing weight 30, router1 | 2 | 105.17 | 133.51 | 102.57 | 153.99 | 160.23 | met |
| static placer, router2 with `--tmg-ripup` | 1 | | | | | | stopped after 32 iterations, overuse rising again (4,657 wires) |
| static placer, router2 | 1 | | | | | | stopped after 27 iterations, 3,443 overused wires and no trend down |

Figures are MHz, bold misses its target. The heap placer spreads the result far more than the static one: seed 1 lost 7 % of core_clk against the static placer, with the transmitter's flush request routed 3.5 ns from (80,33) to (100,74), while seed 2 gained 5 %. Router2 could not resolve the congestion of the static placement in the time router1 takes for the whole route (about 17 minutes), so it was stopped. None of the settings meets grade 7 on the committed seed, so the flow stays as it was and the miss stays listed.

Place and route took 1,517 s for the static placer on seed 1 (four runs side by side) and about 1,500 s for each heap run.
