# Port reset check

## 1 Check

`port_reset.tcl` synthesizes a top with Yosys into a flat netlist of generic cells and reads it back as JSON. Kit cells instantiated in the RTL are read with their functions, and SRAM macros are kept as black boxes that are clocked on `A_CLK` and `A_BIST_CLK`. Starting at the input `rst_port_n`, two sets of registers are formed as described in the table below.

| Set | Path from `rst_port_n` | Pin at which a register joins |
|---|---|---|
| Cleared at once | logic, and the reset-to-output path of registers already in the set | asynchronous reset or set |
| Cleared | logic, and every register path except the clock | any reset, synchronous ones too |

A register is listed when it is not in the second set and any of its inputs other than the clock depends, through logic alone, on the output of a register in the first set. A macro is listed in the same way. Each listed register is printed with its width, source module, the pins reached and the registers that feed it.

The first stage of a two-flop synchronizer is printed on a `synchronizer:` line instead of being listed. It must be a flop with no enable or synchronous reset whose only pin reached is D, wired straight from a register of the first set, and its output must drive only the D pin of one such flop on the same clock net and edge, which is not listed itself. Neither stage may take a reset from `rst_port_n`. Several bits of one register synchronized bit by bit stay listed, since the bits can catch the clear on different edges.

The exit codes are given in the table below.

| Code | Meaning |
|---|---|
| 0 | nothing is listed |
| 1 | registers are listed |
| 2 | the check did not run (missing file, Yosys error, no `rst_port_n`, no register cleared at once, or a cell type whose pin roles are unknown) |

## 2 Runs

`make test-reset` runs the cases in `tests/cases/port_reset` and then the reduced top `packet_buffer_small`, in a few seconds. The bad case must exit with 1 and list `count[3:0]`, which counts on an enable taken from a flop that `rst_port_n` clears asynchronously. The good case takes `rst_port_n` through a `clk_core` synchronizer and must pass. The `sync` case synchronizes a register cleared at once and must pass with its `synchronizer:` line. Each of `sync_fanout` (first stage also feeds logic), `sync_enable`, `sync_logic` (D through a gate), `sync_clock` (second stage on another clock) and `sync_bus` (two bits synchronized apart) changes one property of it and must exit with 1 and list `port_meta`. `RESET_TOP=packet_buffer` or `RESET_TOP=packet_buffer_drop` selects a full top, which takes about 30 s, and `RESET_SOURCE` points the file list of `designs/` at another tree. Logs and netlists are written to `build/reset_check`.

## 3 Limits

A register is counted as cleared only through a reset pin that synthesis inferred. A reset that is folded into the data logic is not recognized, so such a register can be listed. A register that samples `rst_port_n` directly, such as the first stage of a synchronizer, is not listed. The synchronizer rule is structural: the placement of the two stages and their time to resolve are not checked, two synchronizers of one source bit are each accepted on their own, and the guard against a bus synchronized bit by bit goes by register name. Names are taken from the output nets, and flops built from a memory take the module of the other flops in their scope.
