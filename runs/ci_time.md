# CI run time

## 1 Runs

`.ci/run` was run four times in a fresh clone of main, as CI runs it: under
`env -i` with an empty HOME, `CI=true`, no standard input and no build folder.
Runs 1 and 2 were confined to 3 cores with `taskset`, so `nproc` gave 3 and
every tool ran with 3 threads where CI gives it 15. Runs 3 and 4 were confined
to 6 cores with `taskset` and `CI_CORES=6`, while the full-size flows took the
other cores. No Debian package was missing, so no run installed anything. The
time of each group of `make test` is given in the table below, from
`build/ci/times.tsv`.

| Group              | Run 1 (cedaa71), s | Run 2 (d315b58), s | Run 3 (5e02f94), s | Run 4 (4977fca), s | Run 4 result                           |
|--------------------|--------------------|--------------------|--------------------|--------------------|----------------------------------------|
| `test-early`       | 23                 | 21                 | 21                 | 18                 | pass                                   |
| `test-block`       | 1519               | 708                | 706                | 752                | fail, known: the tool's input check    |
| `test-faults`      | 473                | 501                | 441                | 318                | pass, listed: 4 of 4 faults caught     |
| `test-engine`      | 89                 | 98                 | 69                 | 55                 | pass                                   |
| `pgcheck-test`     | 1                  | 1                  | 1                  | 1                  | pass                                   |
| `test-tcl`         | 4                  | 5                  | 4                  | 2                  | pass                                   |
| `test-tcl-run`     | 143                | 139                | 125                | 8                  | pass                                   |
| `test-tcl-planted` | 10                 | 11                 | 11                 | 6                  | pass                                   |
| `test-sdc`         |                    |                    | 3                  | 3                  | pass                                   |
| Total              | 2262               | 1484               | 1381               | 1163               | 8 passed, 1 failed                     |

In run 3 the start's setup miss stopped `test-block` (section 2.2). By run 4
that miss was on signoff's pending list, so the group went on to the tool,
which stopped at the engine's input check (section 2.3). README.md still
listed `test-faults` under Known issues in run 4, so its pass failed the run.
No run reached the judging of the tool's result inside CI, so the totals lack
that step, about 150 s at 6 cores with the tool. The aim of twenty minutes is
not shown to be met.

## 2 Reduced block

### 2.1 Stages

The stages of the stock flow took the times in the table below. Other work
shared the machine in every run, and the constraints and flow settings changed
between runs, so the clock tree and routing times differ by up to ten times.

| Stage     | Run 1, s | Run 2, s | Run 3, s | Run 4, s |
|-----------|----------|----------|----------|----------|
| synth     | 9        | 8        | 9        | 9        |
| floorplan | 15       | 12       | 11       | 11       |
| place     | 77       | 51       | 114      | 84       |
| cts       | 428      | 37       | 45       | 46       |
| route     | 862      | 446      | 407      | 425      |
| finish    | 35       | 40       | 35       | 29       |
| judge     | 96       | 115      | 93       | 56       |

### 2.2 Start

Runs 1 and 2 judged the block against the whole 5% of VDD. In run 1 the
half-mode power check could not run, because the judge script named the half
workload in a form that signoff does not accept. In run 2 both modes were
judged, and the start met the drop and the current bars, so the check that the
start must fail one of them stopped the group:

    start full drop VDD pass 0.55325 % (at most 5), 6.64 mV at clkbuf_leaf_25_clk_core_regs (134.16, 431.427)
    test-block: the start meets the drop and current bars, so the run shows nothing

From run 3 the reduced block is judged as a lower level of a hierarchy with a
drop share of 0.5% of VDD, and the engine aims at 80% of it (0.4%). The start
of run 3 fails the share on VDD in both modes and meets it on VSS, with no
current-density violation. Its slews and capacitances now pass, but it misses
setup at the slow corner by 15 ps on 7 endpoints, which stopped the group of
run 3 before the tool. Run 4 built the same start, with the same figures:

    start full drop VDD fail 0.73933 % (at most 0.5), 8.87 mV at u_buffer.u_data_memory.read_data[23]$_DFFE_PN0P_ (468.262, 460.678)
    start full drop VSS pass 0.46892 % (at most 0.5), 5.63 mV at clkbuf_1_0_0_clk_port (240.72, 268.769)
    start half drop VDD fail 0.7325 % (at most 0.5), 8.79 mV at u_buffer.u_data_memory.read_data[23]$_DFFE_PN0P_ (468.262, 460.678)
    start half drop VSS pass 0.44517 % (at most 0.5), 5.34 mV at clkbuf_1_0_0_clk_port (240.72, 268.769)
    test-block: the start fails 2 drop bars at a share of 0.5%
    slack/setup/full/slow_1p08V_125C: -0.014619 ns (at least 0), u_buffer.u_mode_sync.q$_DFF_PN0_/Q to u_buffer.u_queue_manager.head_length[46]$_DFFE_PN0P_/D; 7 of 1219 endpoints miss, by 0.05452 ns in all

### 2.3 Tool

The tool step was then run alone on run 3's start (`make -o ci-block-start
ci-block-result`), and in run 4 inside the group. It stopped at the engine's
input check both times, because the export writes a `CURRENT` record only for
an instance with power, and the antenna diode `ANTENNA_30` has 0.18 pW in mode
full and -0.012 pW, counted as none, in mode half:

    pgstrap: input error: .../pgstrap/start/full.sidecar:8184: instance ANTENNA_30 has no CURRENT record in mode half

With the export changed in run 3's clone alone, so that such an instance kept a
record in both modes, the tool ran in about 50 s and its result was judged in
about 100 s. That engine still held clock nets on failing paths in plan view.
The engine saw both nets over its aim of 4.8 mV and left every hot spot open
for `timing_keepout`, so the result still fails the share on VDD. The engine's
figures and signoff's are given in the table below (mode full).

| Net | Engine start, mV | Engine result, mV | Signoff start | Signoff result |
|-----|------------------|-------------------|---------------|----------------|
| VDD | 6.82             | 6.75              | 0.739%        | 0.742%         |
| VSS | 8.03             | 7.58              | 0.469%        | 0.448%         |

Signoff reads 30% more drop on VDD than the engine here, beyond the 23% that
the aim of 80% allows for. The hot spots name nets below the slack threshold
as their blockers, among them a net of the failing setup paths (`_0568_`, -7
ps at the slow corner), which gets the clearance on every layer in plan view.

## 3 Planted faults

The outcome of the four faults of the table is given below. Each check first
passed on a clean copy.

| Id  | Place                       | Fault                                             | Check                        | Runs 1, 2 | Runs 3, 4 |
|-----|-----------------------------|---------------------------------------------------|------------------------------|-----------|-----------|
| F01 | `spots.rs`, hot-spot merge  | `p.0 - q.0` becomes `p.0 + q.0`                   | `make test-engine`           | caught    | caught    |
| F02 | `layout.rs`, DEF block pins | pin shapes left out of the layout index           | `make test-engine`           | missed    | caught    |
| F03 | `pgstrap.tcl`, file writer  | channel opening removed                           | `make test-tcl test-tcl-run` | caught    | caught    |
| F04 | `packet_buffer.sdc`, clocks | hold uncertainty 0.05 ns becomes 0.1 ns           | `make test-early`            | missed    | caught    |

F02 is caught by the engine case `block_pin`, in which a signal block pin lies
across the only free TopMetal1 track. Without the pin in the index, the strap
and its stack are laid over it in both variants. F04 is caught by `test-sdc`,
which `test-early` now runs after signoff's early run, and which holds every
clock's period, waveform, uncertainties and derates to the datasheet in the
flow's view and in both signoff modes:

    SDC full  clk_core hold uncertainty            0.1        datasheet 0.05   WRONG

## 4 Run 5

Run 5 was made at commit 35dd11c in a fresh clone, as the earlier runs, with
`CI_CORES=4` and `taskset` left off, while the full-size tool run and the
baseline of the packet buffer took the rest of the machine. Every group but
`test-block` passed, and `test-block` failed as listed in the README's known
issues. No Debian package was missing. The times are given in the table
below, from `build/ci/times.tsv`.

| Group              | Run 5 (35dd11c), s | Result                                   |
|--------------------|--------------------|------------------------------------------|
| `test-early`       | 45                 | pass                                     |
| `test-block`       | 2081               | fail, known: the result misses the share |
| `test-faults`      | 807                | pass: 4 of 4 faults caught               |
| `test-engine`      | 107                | pass                                     |
| `pgcheck-test`     | 1                  | pass                                     |
| `test-tcl`         | 7                  | pass                                     |
| `test-tcl-run`     | 15                 | pass                                     |
| `test-tcl-planted` | 17                 | pass                                     |
| `test-sdc`         | 7                  | pass                                     |
| Total              | 3087               | 8 passed, 1 failed                       |

`test-block` went through the whole chain for the first time: the stock flow,
the start judged (VDD 0.739% against the 0.5% share), the tool with two
rounds, and the result judged. The result misses the share on VDD in mode
full:

    result full drop VDD fail 0.74183 % (at most 0.5), 8.9 mV at hold3313 (477.796, 461.475)
    result full drop VSS pass 0.45192 % (at most 0.5), 5.42 mV at clkbuf_1_0_0_clk_port (240.72, 268.769)

The total of 3,087 s at 4 shared cores is far over the aim of twenty minutes.

## 5 Run 6

Run 6 was made at commit ba83c93, which changes only documents after 35dd11c,
in a fresh clone on the whole machine with nothing else running (15 cores,
`CI_CORES` unset). The outcome of every group was that of run 5, with the same
start and result figures of the reduced block. The times are given in the
table below.

| Group              | Run 6 (ba83c93), s |
|--------------------|--------------------|
| `test-early`       | 26                 |
| `test-block`       | 1155               |
| `test-faults`      | 679                |
| `test-engine`      | 112                |
| `pgcheck-test`     | 2                  |
| `test-tcl`         | 6                  |
| `test-tcl-run`     | 18                 |
| `test-tcl-planted` | 18                 |
| `test-sdc`         | 7                  |
| Total              | 2023               |

At 2,023 s CI misses its aim of twenty minutes by about 14 minutes. The
reduced block's stock flow, two judgings and the tool take 1,155 s, and the
planted faults 679 s, of which the three clean runs of the checks take about
400 s.

## 6 Run 7

### 6.1 What changed

From run 7, `.ci/run` runs the groups of `make test` in five lanes side by
side, each group with its own log and its own row of `build/ci/times.tsv`,
and the groups of a lane one after the other. `build/ci/lanes.tsv` gives each
group's lane, threads, start and end from the start of the run, and CPU time.

| Lane     | Groups                                         | Threads, of C cores | Waits for                                        |
|----------|------------------------------------------------|---------------------|--------------------------------------------------|
| `block`  | `test-block`                                   | C                   |                                                  |
| `tcl`    | `test-tcl`, `test-tcl-run`, `test-tcl-planted` | C/5                 |                                                  |
| `engine` | `pgcheck-test`, `test-engine`                  | C/5                 |                                                  |
| `early`  | `test-early`, `test-sdc`                       | C/3                 | the reduced block's flow                         |
| `faults` | `test-faults`                                  | C/3                 | each check: the gcd fixture or the flow it reads |

The threads are the lane's `CI_CORES`, `NUM_CORES`, `PGSTRAP_CORES` and
`ENGINE_JOBS`, rounded up (15 cores: 15, 3, 3, 5, 5). The shared build
products are built once:

- The reduced block's stock flow is built by `test-block` alone. `test-early`
  and `test-sdc` run its synth stage under the flow's lock, which fails a
  second caller, so their lane starts once `ci-block-flow` has touched
  `build/ci/block_flow.done`, after which `test-block` runs the flow no more;
  both then find the synth stage kept. A planted fault's check that copies
  the flow (`make ci-block-start`, for a `config.mk` row) waits for the same
  gate, then copies the stages as before, and `run_flow.sh`'s stamps, a hash
  of each stage's inputs, keep every stage whose inputs are equal and rerun
  the flow from the stage that the fault changes. The current table has no
  such row.
- The gcd fixture is built by `test-tcl`. `test-faults` no longer builds it
  itself when `.ci/run` runs the tcl lane; only its checks that may read the
  fixture (all but `make test-engine`, `test-early` and `ci-block-start`) wait
  for it, and `tests/faults/run.tcl` runs the clean runs and rows of the other
  checks first.
- The release engine in `target/` is built by `test-tcl-run`, long before
  `test-block`'s tool, which finds it fresh (`engine_build 0 s`, against
  145 s in the profile below); pgcheck's release build is made by
  `pgcheck-test` before `test-block`'s judging. Both are cargo builds, which
  wait on cargo's lock of their folder if they meet.
- In the faults, a copy whose fault lies outside the engine's sources (its
  `crates/`, its Cargo files and any file in the build's dep-info) links its
  `target/` to one shared folder, so the release engine is built there once
  from HEAD's sources; a copy with an engine fault keeps its own. F03 stops
  at `test-tcl`, so the current table does not use the shared build beyond
  the clean run.

### 6.2 Measured

Run 7 was of the uncommitted changes to `.ci/run`, `mk/ci.mk` (the
`ci-block-flow` and `test-faults` recipes) and `tests/faults/run.tcl` over
commit d56b284, copied into a fresh clone of it, and run as CI runs it
(`env -i`, empty HOME, `CI=true`, no build folder), with `CI_CORES=7` under
`taskset -c 0,1,2,5,7,10,12`. Other engineers' jobs loaded the machine
throughout: the one-minute load average was 25 to 47 (34.9 on average) on 15
cores, every core was busy, and the run's processes got 3.6 of their 7 cores
on average (7,199 CPU seconds in 1,981 s). No Debian package was missing.

| Group              | Lane   | Threads | Start, s | End, s | Time, s | CPU, s | Result                                   |
|--------------------|--------|---------|----------|--------|---------|--------|------------------------------------------|
| `test-early`       | early  | 3       | 1599     | 1668   | 69      | 28     | pass                                     |
| `test-block`       | block  | 7       | 0        | 1981   | 1981    | 4890   | fail, known                              |
| `test-faults`      | faults | 3       | 0        | 1158   | 1158    | 994    | pass: 4 of 4 faults caught               |
| `test-engine`      | engine | 2       | 8        | 371    | 363     | 312    | pass                                     |
| `pgcheck-test`     | engine | 2       | 0        | 8      | 8       | 10     | pass                                     |
| `test-tcl`         | tcl    | 2       | 0        | 658    | 658     | 536    | pass (builds the gcd fixture)            |
| `test-tcl-run`     | tcl    | 2       | 658      | 1124   | 466     | 398    | pass (builds the release engine)         |
| `test-tcl-planted` | tcl    | 2       | 1124     | 1169   | 45      | 25     | pass                                     |
| `test-sdc`         | early  | 3       | 1668     | 1681   | 13      | 6      | pass                                     |
| Total              |        |         |          |        | 1981    | 7199   | 8 passed, 1 failed                       |

`test-block` is the whole run: its flow took 1,595 s (synth 15, floorplan 22,
place 325, clock tree 108, route 1,080, finish 45), the judged start 159 s,
the tool 68 s and the judged result 157 s. Every other lane ended by 1,681 s.
In the faults, the clean runs of `make test-early` and `make test-engine`
and the rows F01, F02 and F04 took 506 s; the clean run of F03's check then
waited for the fixture until 658 s and built the release engine in the
copies' shared folder, and F03 took 17 s.

`test-block` failed as listed under the README's known issues, but at a
later check than in runs 5 and 6: the result's drop failures now pass,
because all instances over the share lie in hot spots that the tool's probe
shows unfixable (80 in mode full, 55 in mode half), and the group stops at
the result's items, where the start's setup miss at the slow corner
(-14.6 ps on 7 of 1,219 endpoints, in both modes) is listed.

### 6.3 Estimate at 15 cores

The run was not measured on 15 free cores, so its time there is an estimate,
calibrated on one pair of runs of the same work. `test-block` of commit
0976b78, whose flow, judging and tool are those of run 6, was run alone in a
clone with `CI_CORES=7` under `taskset` on 7 cores while the machine's load
average was 14 to 25 (17.5 on average): it took 1,771 s (flow 1,231, judged
start 165, tool 259 of which the engine's build 145, judged result 115),
against 1,155 s in run 6 on 15 free cores, a factor of 0.65.

- `test-block` alone: the flow and the judging are the same work as in that
  profile (the same stage stamps, a byte-identical `6_final.odb` and the same
  start figures), and the tool now finds the engine built.
  0.65 times the profile's flow and judging and run 7's tool gives
  0.65 x (1,231 + 165 + 68 + 115) = 1,030 s.
- Beside the other lanes: on 15 cores they run with 3, 3 and 5 threads and
  take 2,309 CPU seconds, most of them in the first ten minutes, while
  `test-block` places and routes with 15 threads. If every one of those
  seconds were taken from `test-block`, it would lose 2,309 / 15 = 154 s; if
  half, 77 s. That gives 1,030 to 1,180 s for `test-block`, about 1,110 s in
  the middle.
- The other lanes: scaled by the same factor, with no gain from their
  threads counted, the faults end by about 750 s, the tcl lane by 760 s, the
  engine lane by 240 s, and the early lane, which starts after the flow, by
  about 1,090 s, all before `test-block`.

CI at 15 free cores is therefore estimated to take 1,030 to 1,180 s, about
1,110 s, against the aim of 1,200 s. Scaling run 7's whole time by the same
factor instead gives 0.65 x 1,981 = 1,290 s; that figure is high, because run
7's machine was about twice as loaded as the profile's, but it shows that
the margin under twenty minutes is not established. Only a run on the free
machine shows whether the aim is met.

## 7 Run 8

`.ci/run` was run once more at commit 06dbb91 in a fresh clone, under `env -i`
with an empty HOME, `CI=true` and no `CI_CORES`, so every lane took its share
of all 15 cores. Three full-size tool runs and their judging shared the
machine, at a load of 20 to 37. Every group passed, `test-block` for the first
time with the tool's result judged, and the run ended "9 passed, 0 failed" in
2,410 s. The times are given in the table below, from `build/ci/lanes.tsv`.

| Group              | Lane   | Cores | Start, s | End, s | CPU, s | Result |
|--------------------|--------|-------|----------|--------|--------|--------|
| `test-block`       | block  | 15    | 0        | 2410   | 6208   | pass   |
| `test-faults`      | faults | 5     | 0        | 1281   | 1068   | pass   |
| `test-tcl`         | tcl    | 3     | 0        | 828    | 596    | pass   |
| `test-tcl-run`     | tcl    | 3     | 828      | 1254   | 428    | pass   |
| `test-tcl-planted` | tcl    | 3     | 1254     | 1284   | 27     | pass   |
| `pgcheck-test`     | engine | 3     | 0        | 33     | 14     | pass   |
| `test-engine`      | engine | 3     | 33       | 491    | 355    | pass   |
| `test-early`       | early  | 5     | 2053     | 2094   | 32     | pass   |
| `test-sdc`         | early  | 5     | 2094     | 2105   | 5      | pass   |

`test-block` set the run's time. It held the reduced block's result to the
0.5% share outside the one rail that the probe shows unfixable:

```
test-block: the start fails 2 drop bars at a share of 0.5%
test-block: the result meets the drop bar at a share of 0.5% outside the hot spots that the probe shows unfixable, and the current bars, with no new violation
```

The run used 8,733 CPU seconds in all, under 40% of 15 cores over its 2,410 s,
so the other work on the machine, not the lanes, set most of its time. The
twenty-minute aim is not shown to be met by a measured run.

## 8 Landing check of 06682a3

The check that runs `.ci/run` on a clean checkout when work lands passed at
commit 06682a3 in 1,241 s. Its log was not kept, so its group times are not
known. It is the only whole run on this machine without full-size runs beside
it, and it misses the twenty-minute aim by 41 s.

## 9 Start judged beside the tool

From commit ac7f2e8 `test-block` judges only the start's instance powers
before the tool (`scripts/judge.sh --power-only`, which runs signoff's power
check of both modes), and the rest of the start's judging runs beside the
tool, which needs nothing else of it. `make ci-block-start` still judges and
checks the whole start, as the planted faults' flow checks expect.

The new order was run once with `make test-block CI_CORES=4` in a fresh clone
of ac7f2e8 whose reduced-block flow was copied from an earlier build (every
stage kept by its stamps), at a load of 13 to 15 from full-size runs. The
group passed in 646 s, with the times in the table below.

| Step                                   | Time, s |
|----------------------------------------|---------|
| Instance powers of both modes          | 76      |
| Start judged, beside the tool          | 190     |
| Tool, with a first build of the engine | 381     |
| Tool without the build                 | 155     |
| Result judged and checked              | 185     |

The power step reproduced the whole judging's instance tables byte for byte
on the reduced block. In CI the engine is built by another lane, so the tool
takes less time than the start's judging, and the step now ends with the
judging. Against judging and tool one after the other (190 + 155 = 345 s
here), the new order takes 76 + 190 = 266 s, about 80 s less at this load.
Scaled by the factor 0.65 of section 6.3 for a free machine, the saving is
about 50 s, which would bring the landing check to about 1,190 s. That figure
is not measured.

### 9.1 Run 9

`.ci/run` was run at commit 2ef0962 in a fresh clone, under `env -i` with an
empty HOME and `CI=true`, while two full-size flows, their judging and a
density deck shared the machine (load 18 to 21). Every group passed, "9
passed, 0 failed", in 1,554 s. The times are given in the table below, from
`build/ci/lanes.tsv`.

| Group              | Lane   | Cores | Start, s | End, s | CPU, s | Result |
|--------------------|--------|-------|----------|--------|--------|--------|
| `test-block`       | block  | 15    | 0        | 1554   | 5973   | pass   |
| `test-faults`      | faults | 5     | 0        | 846    | 988    | pass   |
| `test-tcl`         | tcl    | 3     | 0        | 452    | 461    | pass   |
| `test-tcl-run`     | tcl    | 3     | 452      | 780    | 365    | pass   |
| `test-tcl-planted` | tcl    | 3     | 780      | 838    | 34     | pass   |
| `pgcheck-test`     | engine | 3     | 0        | 9      | 13     | pass   |
| `test-engine`      | engine | 3     | 9        | 287    | 332    | pass   |
| `test-early`       | early  | 5     | 1211     | 1227   | 25     | pass   |
| `test-sdc`         | early  | 5     | 1227     | 1232   | 4      | pass   |

The reduced block's flow took 1,208 s (synth 17, floorplan 24, place 330,
clock tree 54, route 742, finish 41), and everything after it, the powers,
the tool beside the start's judging, the result's judging and its checks,
took 343 s. The flow is therefore most of the run, and its route alone is
more than half.

## 10 Landing check of 4465362

The check that runs `.ci/run` on a clean checkout when work lands passed at
commit 4465362 in 984 s, with no full-size run on the machine (the release
run and its reach run had been stopped before it). Its log was not kept, so
its group times are not known. It is the first whole run on a quiet machine
after the start's judging moved beside the tool (section 9), and it meets the
twenty-minute aim with 216 s to spare. Against the landing check of 06682a3
(section 8, 1,241 s) it is 257 s shorter, more than the 50 s estimated in
section 9; the rest of the difference is not explained by a measurement,
since neither landing check kept its group times.

## 11 Run 10

`.ci/run` was run at commit 77d1bb1 in a fresh clone, under `env -i` with an
empty HOME and `CI=true`, while the judging of a full-size result and its
DRC and LVS decks shared the machine (load about 10). Every group passed, "9
passed, 0 failed", in 1,365 s. The reduced block's result read 8.58 mV on
VDD in mode full, as in run 9. The times are given in the table below, from
`build/ci/lanes.tsv`.

| Group              | Lane   | Cores | Start, s | End, s | CPU, s | Result |
|--------------------|--------|-------|----------|--------|--------|--------|
| `test-block`       | block  | 15    | 0        | 1365   | 6375   | pass   |
| `test-faults`      | faults | 5     | 0        | 751    | 1083   | pass   |
| `test-tcl`         | tcl    | 3     | 0        | 455    | 573    | pass   |
| `test-tcl-run`     | tcl    | 3     | 455      | 719    | 430    | pass   |
| `test-tcl-planted` | tcl    | 3     | 719      | 745    | 22     | pass   |
| `pgcheck-test`     | engine | 3     | 0        | 7      | 12     | pass   |
| `test-engine`      | engine | 3     | 7        | 261    | 339    | pass   |
| `test-early`       | early  | 5     | 1105     | 1129   | 43     | pass   |
| `test-sdc`         | early  | 5     | 1129     | 1134   | 5      | pass   |

### 11.1 Run 11

At commit a6235ab, with the same method and a full-size judging beside it,
every group passed, "9 passed, 0 failed", in 1,039 s, with `test-block` the
longest lane.

## 12 Run at 1ec2076

`.ci/run` in a fresh clone of 1ec2076 with an empty `HOME`, `CI_CORES=8`,
beside two full-size flows of the packet buffer (load about 10 to 20), passed
12 groups in about 700 s: test-block 696 s on its lane, test-faults 425 s,
test-engine 154 s, test-tcl 213 s, test-tcl-run 155 s, test-parser 25 s,
test-scripts 6 s and test-floorplan 4 s, the last three new in this run.
Only commits of records and documents followed it before the stop.

## 13 Runs at 4d28a5b and 1e8463a

`.ci/run` in a fresh clone with an empty `HOME` passed 12 groups at 4d28a5b
in 1,358 s, beside the 68-queue drop's tool runs, baselines and decks (load
25 to 34), and at 1e8463a in 644 s, beside a trial of the release run and two
deck runs (load 20 to 30). The second run's longest lane was test-block
(644 s), with test-faults 342 s. Only the second run has the judge script's
failure on a missing report.

## 14 Run at e3a8b33, the commit of the release run of release 2.0

`.ci/run` in a fresh clone of e3a8b33 with an empty `HOME` passed 12 of 12
groups in 679 s (678.7 s wall), beside the release run of
`runs/release_2_0.md` (load about 20 to 50). The lanes' longest group was
test-block (679 s); test-faults took 349 s, test-tcl 217 s, test-engine
146 s and test-tcl-run 117 s.

## 15 Run at ef305e5, the commit of release 2.0

`.ci/run` in a fresh clone of ef305e5 with an empty `HOME` passed 12 of 12
groups in 636 s (636.96 s wall) on a quiet machine, with test-block the
longest group (636 s), test-faults 338 s, test-tcl 192 s, test-engine 134 s
and test-tcl-run 121 s. test-scripts, with the new test of the judge's
summary, took 8 s.

## 16 Runs with the mended packet buffer RTL

`.ci/run` in a fresh clone of 619ba87, the commit of the RTL mend, with an
empty `HOME` and `CI_CORES=6`, failed test-block (554 s): the reduced start
now meets setup (+0.125 ns), so signoff's two pending rows of the old miss
were reported as ones to remove. With the rows removed, test-block passed
again on the same layout. A fresh clone of a5f2288 passed 13 of 13 groups in
719 s on 6 cores beside three full-size flows, and a fresh clone of 63de5b0
passed 13 of 13 in 566 s on all 15 cores of a quiet machine, with test-block
566 s, test-faults 313 s, test-tcl 185 s, test-engine 126 s, test-tcl-run
104 s and the new test-reset 5 s. Only a README sentence changed after
63de5b0.

## 17 Runs with phase on clk_core

Each run was `.ci/run` in a fresh clone with an empty `HOME` and
`CI_CORES=6`, confined to six cores with `taskset` while full-size flows took
the others.

- 8d66ffd (phase on `clk_core`): test-block failed in 348 s. The reduced
  block's global route ended congested (`GRT-0116`), after its hold repair at
  the clock tree added 759 delay cells that its rows could not hold
  (`runs/fullsize2_phase.md`, section 2). test-floorplan failed for want of
  the layout. The other 11 groups passed; 481 s in all.
- 899dd03 (hold margin 0.12 ns): test-block failed in 831 s. The start was
  built and judged, but one SRAM output was over its capacitance limit, and
  the start met the drop share of 0.5%, so the tool had nothing to do. The
  other 12 groups passed.
- 7b68917 (hold margin 0.10 ns, share 0.45%): 13 of 13 groups passed in
  899 s, with test-block 899 s, test-faults 635 s, test-tcl 304 s,
  test-engine 226 s, test-tcl-run 174 s, test-parser 39 s, test-early 30 s,
  test-tcl-planted 23 s, test-scripts 9 s, test-reset 5 s, test-sdc 5 s,
  test-floorplan 4 s and pgcheck-test 6 s.
- d972554 (records and documents after the full-size runs), on all 15
  cores of a quiet machine: 13 of 13 groups passed in 647 s, with test-block
  647 s, test-faults 391 s, test-tcl 227 s, test-engine 161 s and
  test-tcl-run 144 s.

## 18 Runs with the mended port reset

Fresh clones with an empty HOME (`env -i PATH=$PATH HOME=$(mktemp -d)
CI=true`).

- 99a4af8 (port reset order, multicycle paths of mode half, bench checks
  inside the design), `CI_CORES=6`: test-block failed in 464 s. The reduced
  start met every item but the drop except one capacitance item: the data
  SRAM's `A_DOUT[4]` carried 66.33 fF against 64 (review row CB-1). The other
  13 groups passed, test-bench-inside among them (58 s).
- 805694d (capacitance margin of 50% on the reduced block), `CI_CORES=4`,
  beside a release run of eight stages (load 38 to 41 on 15 cores): 14 of 14
  groups passed in 1,620 s, with test-block 1,620 s, test-faults 997 s,
  test-tcl 698 s, test-engine 587 s, test-tcl-run 253 s, test-bench-inside
  195 s, test-early 46 s, test-parser 41 s, test-tcl-planted 26 s,
  pgcheck-test 12 s, test-reset 12 s, test-sdc 12 s, test-scripts 9 s and
  test-floorplan 7 s. Over the twenty-minute aim, on a loaded machine.
- 99a560f (records and documents of the release run), on all 15 cores of a
  quiet machine: 14 of 14 groups passed in 608 s, with test-block 608 s,
  test-faults 367 s, test-tcl 211 s, test-engine 145 s, test-tcl-run 133 s
  and test-bench-inside 78 s. The reduced start and result gave the figures
  of 805694d to the last digit.

- 484b749 (repair rounds on the first release's floorplan start, release
  target and summary, a comment of config.mk), on 15 cores beside one deck
  run of six cores: 14 of 14 groups passed in 630 s, with test-block 630 s,
  test-faults 417 s, test-tcl 248 s, test-engine 160 s, test-tcl-run 146 s
  and test-bench-inside 67 s. The reduced start (7,613 cells, worst drop
  0.652% in mode full, setup +0.870 ns) and its result (0.623%) gave the
  figures of 805694d to the last digit; `--rounds` does not reach the reduced block.
- 68485b3 (records and documents of the first release's runs), on all 15
  cores of a quiet machine: 14 of 14 groups passed in 528 s, with test-block
  528 s, test-faults 323 s, test-tcl 191 s, test-engine 129 s, test-tcl-run
  113 s and test-bench-inside 61 s.

## 19 Not run

The decks were not run in CI.
