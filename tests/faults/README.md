# Planted faults

CI plants faults in copies of the engine, the Tcl layer and the packet
buffer's constraints and flow settings, and fails unless the project's own
checks catch every one. `faults.tsv` is the table of faults. It is written by
`draw.tcl`, committed before it is run, and run by `run.tcl` in `make
test-faults`.

## 1 Areas

Lines are drawn from the files of three areas, each with the number of active
rows that it must hold and the check that must catch a fault there, as given
in the table below.

| Area          | Files                                                           | Rows | Check                        |
|---------------|-----------------------------------------------------------------|------|------------------------------|
| `engine`      | `crates/pgstrap/src/*.rs`, up to a `#[cfg(test)]` module        | 2    | `make test-engine`           |
| `tcl`         | `tcl/pgstrap.tcl`                                               | 1    | `make test-tcl test-tcl-run` |
| `constraints` | `blocks/packet_buffer/flow/*.sdc`                               | 1    | `make test-early`            |
|               | `blocks/packet_buffer/flow/config.mk`                           |      | `make ci-block-start`        |

A constraint is judged at the earliest stage that shows it, which is signoff's
early run on the synthesized netlist of the reduced block. A flow setting
needs the judged start of the reduced block, so its check reruns the flow from
the stage that the setting belongs to.

## 2 Operators

Each drawn line gets one fault, picked from the operators below that apply to
it, at one of the places where it applies. Strings and comments are left out,
and in Tcl an operator is only taken inside an expression.

| Operator     | Fault                                                                     |
|--------------|---------------------------------------------------------------------------|
| `comparison` | `<` and `>`, `<=` and `>=`, `==` and `!=`, `eq` and `ne` swapped           |
| `constant`   | an integer raised by one, any other number doubled (zero becomes one)      |
| `arithmetic` | `+` and `-`, `*` and `/` swapped, and their assignments                    |
| `boolean`    | `&&` and `\|\|`, `true` and `false` swapped                                |
| `removal`    | a whole one-line statement or setting removed                              |

## 3 Table

Each row holds the columns below. The anchor is the line's text without its
indentation, and it must be unique in the file when it is drawn.

| Column     | Contents                                                       |
|------------|----------------------------------------------------------------|
| `id`       | `F` and a number, never reused                                 |
| `area`     | area of section 1                                              |
| `file`     | path in the repository                                         |
| `line`     | line number when drawn, used only between equal anchors        |
| `operator` | operator of section 2                                          |
| `status`   | `active`, `no_build`, `equivalent` or `deleted`                |
| `check`    | command run from the copy's root, which must fail              |
| `anchor`   | the original line                                              |
| `faulty`   | the line with the fault, empty for a removal                   |
| `note`     | the reason for any status but `active`                         |

Rows are never removed, and a later draw only adds rows. A row follows its
line when the line moves. When the line is rewritten or moved to another
file, the row's file, anchor and faulty line are edited to carry the same
fault. A fault whose line is deleted, or that is shown to change nothing, gets
the status `deleted` or `equivalent` with its reason, and the next draw adds
another row in its area. An engine fault that does not compile is added as
`no_build` by the draw, which then draws again.

## 4 Use

    tclsh tests/faults/draw.tcl
    tclsh tests/faults/run.tcl --work build/ci/faults [--only F01,F02]

`draw.tcl` reads the committed tree, with the fixed seed 20261, and compiles
each engine fault in `build/ci/faults/draw`. `run.tcl` runs each check
on a clean copy of the committed tree, where it must pass, and then plants
each active row of that check in a fresh copy (`git archive HEAD`), runs the
check there, and counts the row as caught only when the check fails. Checks
that need neither the Tcl tests' fixture nor the reduced block's flow run
first. Under `.ci/run` the others wait for the files named by `--fixture-gate`
and `--flow-gate`, which CI makes once those products are built. A check that passes
clean and fails planted for a fault that does not compile is reported as
such and is not a catch.
