# Engine and signoff correlation with openroad's network

Up to commit 6affbc5 the engine built a resistive network of its own from the
DEF, with one tap for each cell supply pin on the drawn Metal1 rail. Signoff's
`ir` check solves the network that openroad's `analyze_power_grid` builds, in
which each cell terminal is joined by 1 mohm links to every rail node under its
pin and the rails are cut at every pin shape's edge. On the full packet buffer
the engine read 15 to 25% more drop than signoff, and on the reduced block up to
25% less on VDD and 43% more on VSS (runs/correlation_full.md, and section 2
below). From commit 14d997a the export writes openroad's own network of each
supply net (`pgstrap::write_network`), and the engine solves that network with
the instance currents of the sidecar and adds its edit groups to it
(pgstrap specification, section 2.2). The engine now reads 1.1 to 1.6% less
drop than signoff on both blocks, both nets and both modes (up to 2.0% on the
platform start's VDD), and its worst loaded node lies within 9.4 um of
signoff's worst instance, or at the same drop on a rail where many instances
share it.

## 1 Runs

Both sides solve the same layout with the same instance powers, those of
signoff's `power` check of the judged start in each mode. The runs are listed in
the table below.

| Run | Step | Command |
|-----|------|---------|
| C1 | Full block, floorplan start, judged | `scripts/judge.sh --config signoff/packet_buffer.toml -D start=floorplan` (the `fullsize-start/floorplan` step, judge stamp kept since commit cc08be0), signoff 1.6d |
| C2 | Full block, export | the `start_*` steps of `scripts/pgstrap_run.sh` at commit e492d13 into `build/fullsize/floorplan-share1-try4/pgstrap/start` (`make fullsize-pgstrap/floorplan FULL_SHARE=1 FULL_SUFFIX=-try4`) |
| C3 | Full block, network | `pgstrap::write_network -dir network -lef sg13g2_tech.lef` in openroad on the start's `6_final.odb`, Tcl layer of commit 14d997a (`/var/cache/badalona-pdn/fullnet`) |
| C4 | Full block, engine | `PGSTRAP_TRACE=1 pgstrap check` of commit e869019 on C2's DEF, with C2's sidecars (own network) and with C2's sidecars plus the NETWORK records of C3 (openroad's network) |
| C5 | Reduced block, judged | `make ci-block-start CI_CORES=4` at commit 0976b78 in a clone (`/var/cache/badalona-pdn/dev-small`) |
| C6 | Reduced block, export and network | `scripts/pgstrap_run.sh` of the working tree at commit 14d997a on C5's start, into `/var/cache/badalona-pdn/dev-small-run` |
| C7 | Reduced block, engine | C4's command on C6's DEF and sidecars, with and without their NETWORK records |
| C9 | Platform start | the fifth try's export of the platform start (`make fullsize-pgstrap/platform FULL_SHARE=1 FULL_SUFFIX=-try5` at commit 14d997a), and C4's command on it with its networks, against the judged platform start |
| C8 | Full block after edits | the fifth full-size try: `make fullsize-pgstrap/floorplan FULL_SHARE=1 FULL_SUFFIX=-try5` at commit 14d997a, the engine's report of its last round against the judged result |

Signoff's figures are read from its voltage files (`ir/NET.voltage.csv`), the
engine's from the trace lines `worst loaded node in mode ...` of C4 and C7, for
example:

```
C4 network  worst loaded node in mode full: 12.621 mV at Metal1 (602.400 596.746), instance _40785_
C4 network  worst loaded node in mode full: 11.970 mV at Metal1 (876.445 404.672), instance place15465
C4 own      worst loaded node in mode full: 14.790 mV at Metal1 (817.680 453.600), instance delaybuf_67_clk_core
C1 signoff  drop/VDD  1.0683 % (at most 5), 12.8 mV at clkbuf_6_4_0_clk_core_regs (602.16, 597.747)
C7 network  worst loaded node in mode full: 8.770 mV at Metal1 (458.990 460.828), instance _6751_
C7 own      worst loaded node in mode full: 6.819 mV at Metal1 (274.320 264.600), instance u_buffer.u_ingress.in_packet$_DFFE_PN0P_
```

## 2 Worst drop at the start

The worst drop of each net and mode is given in the table below, in mV, with the
difference from signoff in percent.

| Block | Mode | Net | Signoff | Own network | Difference | openroad's network | Difference |
|---|---|---|---:|---:|---:|---:|---:|
| Full | full | VDD | 12.820 | 14.790 | +15.4% | 12.621 | −1.55% |
| Full | full | VSS | 12.157 | 15.092 | +24.1% | 11.970 | −1.54% |
| Full | half | VDD | 11.245 | 13.289 | +18.2% | 11.086 | −1.41% |
| Full | half | VSS | 10.811 | 13.551 | +25.3% | 10.647 | −1.52% |
| Platform | full | VDD | 9.845 | not run | | 9.656 | −1.92% |
| Platform | full | VSS | 9.234 | not run | | 9.234 | 0.00% |
| Platform | half | VDD | 8.823 | not run | | 8.650 | −1.96% |
| Platform | half | VSS | 8.320 | not run | | 8.320 | 0.00% |
| Reduced | full | VDD | 8.872 | 6.819 | −23.1% | 8.770 | −1.15% |
| Reduced | full | VSS | 5.627 | 8.034 | +42.8% | 5.542 | −1.51% |
| Reduced | half | VDD | 8.790 | 6.600 | −24.9% | 8.692 | −1.11% |
| Reduced | half | VSS | 5.342 | 7.597 | +42.2% | 5.266 | −1.42% |

Every difference with openroad's network lies within the aim of 5% (or
0.2 mV). On the platform start VSS agrees to the microvolt, because its block
pins and signoff's source boxes fall on the same ring nodes. It is negative everywhere, because the export feeds each net at its
block pins, where signoff feeds it at the source boxes of its configuration.
A re-solve of openroad's network with the pins as sources read 1.6% (VDD) and
1.5% (VSS) below signoff on the full block, which is the same residual. The
engine therefore aims at 97% of the judged share (pgstrap specification,
section 2.8).

## 3 Worst place

The engine's worst loaded node and signoff's worst instance are given in the
table below, with their distance. One strap pitch is 75.6 um.

| Block | Mode | Net | Signoff's worst instance | openroad's network | Distance | Own network | Distance |
|---|---|---|---|---|---:|---|---:|
| Full | full | VDD | clkbuf_6_4_0_clk_core_regs (602.16, 597.75) | _40785_ (602.40, 596.75) | 1.0 um | delaybuf_67_clk_core (817.68, 453.60) | 260 um |
| Full | full | VSS | place15464 (883.65, 404.25) | place15465 (876.45, 404.67) | 7.2 um | clkbuf_6_54_0_clk_core_regs (867.12, 404.46) | 17 um |
| Full | half | VDD | delaybuf_69_clk_core (805.68, 453.09) | delaybuf_69_clk_core (805.68, 453.09) | 0 um | delaybuf_67_clk_core (817.68, 453.60) | 12 um |
| Full | half | VSS | place15464 (883.65, 404.25) | place15465 (876.45, 404.67) | 7.2 um | clkbuf_6_53_0_clk_core_regs (876.72, 404.46) | 7 um |
| Platform | full | VDD | _22485_ (705.60, 544.74) | clkbuf_leaf_36_clk_core_regs (696.24, 543.81) | 9.4 um | not run | |
| Platform | full | VSS | packet_count[77] register (830.99, 449.53) | packet_count[47] register (881.87, 449.53) | 51 um, same drop | not run | |
| Platform | half | VDD | FILLER_116_1604 (787.92, 612.36) | _39067_ (779.57, 611.99) | 8.4 um | not run | |
| Platform | half | VSS | place12374 (969.09, 450.03) | place12374 (969.09, 450.03) | 0 um | not run | |
| Reduced | full | VDD | FILLER_117_918 (458.64, 461.16) | _6751_ (458.99, 460.83) | 0.5 um | in_packet register (274.32, 264.60) | 270 um |
| Reduced | full | VSS | clkbuf_1_1_0_clk_port (240.72, 267.99) | clkbuf_1_0_0_clk_port (240.72, 268.77) | 0.8 um | clkbuf_5_29__f_clk_port (228.72, 268.38) | 12 um |
| Reduced | half | VDD | FILLER_117_918 (458.64, 461.16) | _6751_ (458.99, 460.83) | 0.5 um | _5930_ (140.16, 385.56) | 325 um |
| Reduced | half | VSS | clkbuf_1_1_0_clk_port (240.72, 267.99) | clkbuf_1_0_0_clk_port (240.72, 268.77) | 0.8 um | clkbuf_5_29__f_clk_port (228.72, 268.38) | 12 um |

With its own network the engine put the reduced block's worst VDD drop 270 to
325 um from signoff's, on the wrong side of the SRAM. With openroad's network
both sides find the rail above the SRAM at y = 461.16 um, which is fed only
from the ring at its two ends.

## 4 Branch currents

The engine's most loaded branch of VDD in mode full lies on the Metal1 rail at
y = 446.04 um, x = 1567.6 to 1580.9 um, with 0.362 mA (0.82 of the 0.44 mA
limit), where pgcheck's worst on signoff's currents is 0.356 mA (0.81) on the
same piece (runs/correlation_full.md, section 2). With its own network the
engine's worst was 0.221 mA (0.50) on the rail at y = 408.24 um. On VSS the
engine now reads 0.349 mA (0.79) at y = 472.50 um and 0.348 mA at y = 495.18
um, where pgcheck reads 0.356 mA (0.81) at y = 495.18 um.

## 5 After edits

The fifth full-size try (C8) added seven groups and then withdrew one. The
engine's own figures of its last round are given beside signoff's judgement of
the result in the table below, in mV.

| Mode | Net | Engine | Signoff | Difference |
|---|---|---:|---:|---:|
| full | VDD | 11.957 | 12.166 | −1.7% |
| full | VSS | 11.970 | 12.158 | −1.5% |
| half | VDD | 10.542 | 10.708 | −1.6% |
| half | VSS | 10.647 | 10.811 | −1.5% |

The residual after edits is the start's, within 0.2 points. A comparison of
openroad's network of an edited layout with the base network plus the engine's
own pieces, for all 84 groups of the third full-size try (commit 35dd11c), gave
−0.08 to +0.10 mV at every loaded terminal (VDD worst 11.485 mV on the engine's
side against 11.505 mV on openroad's, VSS 10.957 against 10.994 mV). That
comparison was made outside the repository with a scratch program and is not
repeated by any test here.

## 6 Not checked

The platform start was not solved with the engine's own network. The source boxes of
signoff's configuration are not used by the export, so the residual of
section 2 remains and is covered by the aim. openroad's writer counts a via
placed twice by two groups as two cuts, and 57 such points were found in the
third try's result, which moves the drop by at most 0.064 mV. The engine does
not merge such vias.
