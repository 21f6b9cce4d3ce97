# Trial routes of c45242e

c45242e gives the pile-up level its own word select, a second play_on copy per pair of
links with its own select LUTs, because every route of the release netlist of e5fedfe
(seeds 2, 5 and 6, `release-7.md`) limited the array clock with paths from a select copy
through the demultiplexer's subtraction input LUT into the level's compare chains, with
2.3 and 2.5 ns of wire on the two nets. `make synth` and `make pnr` were run on seeds 2, 3
and 4 with the settings of the release, from 03:43 UTC on 25 December 2026, beside the
release run's coverage and netlist steps.

None of the three routes finished before the work had to land, so c45242e has no routed
figure. Seed 3 routed down to 128 arcs and then took 290 to 430 s for each batch of 1,000
arcs, the stall of `release-7.md`, and was at 6,292 s of router time when it was stopped at
05:55 UTC. Seed 2 stalled with 192,048 arcs left (batches of 370 to 830 s) and was stopped
at 04:52, and seed 4 was at 168,613 arcs left after 3,149 s and was stopped with seed 3.
Whether the separate select shortens the level's first cycle is therefore not known, and
no placement estimate was read for it.

The short set of the top-level testbench passed on c45242e (19 runs, 0 failed), as did
`tb_playspy` with the level's words checked against the same expectation as the
demultiplexer's (2,381,405 passed). No release run was made of c45242e.
