// =============================================================================
// network_solve.rs — openroad's network read and solved by the engine
// =============================================================================

mod common;
use common::*;

use std::path::{Path, PathBuf};

const METAL1_RSQ: f64 = 0.135;
const METAL2_RSQ: f64 = 0.103;
const TOPMETAL1_RSQ: f64 = 0.021;
const VDD_RAIL_W: f64 = 0.44;
const VSS_RAIL_W: f64 = 1.0;

const NOMINAL: Loads = Loads { u0: 0.10, u1: 0.08, m0: 0.24 };
const OVERLOAD: Loads = Loads { u0: 0.14, u1: 0.10, m0: 0.60 };

// -----------------------------------------------------------------------------
// Hand solution
// -----------------------------------------------------------------------------

// Instance currents in mA, as the sidecars give them
#[derive(Clone, Copy)]
struct Loads {
    u0: f64,
    u1: f64,
    m0: f64,
}

// The VDD rail is a ladder: nodes at x (um) joined by 0.44 um Metal1, the
// last one held or not, and shunts (ohms) from some nodes to held nodes.
// Loads in mA give drops in mV. Solved by forward elimination and back
// substitution of the tridiagonal nodal equations.
fn ladder(nodes: &[f64], end_held: bool, shunts: &[(f64, f64)], loads: &[(f64, f64)]) -> Vec<f64> {
    let count = nodes.len();
    let free = if end_held { count - 1 } else { count };
    let series: Vec<f64> = nodes.windows(2).map(|w| METAL1_RSQ * (w[1] - w[0]) / VDD_RAIL_W).collect();
    let at = |x: f64| nodes.iter().position(|n| (n - x).abs() < 1e-9).unwrap_or_else(|| panic!("no ladder node at {x}"));

    let mut diagonal = vec![0.0; free];
    let mut load = vec![0.0; free];
    for k in 0..free {
        if k < count - 1 {
            diagonal[k] += 1.0 / series[k];
        }
        if k > 0 {
            diagonal[k] += 1.0 / series[k - 1];
        }
    }
    for &(x, ohms) in shunts {
        diagonal[at(x)] += 1.0 / ohms;
    }
    for &(x, ma) in loads {
        load[at(x)] += ma;
    }

    for k in 1..free {
        let factor = (1.0 / series[k - 1]) / diagonal[k - 1];
        diagonal[k] -= factor / series[k - 1];
        load[k] += factor * load[k - 1];
    }
    let mut drop = vec![0.0; count];
    for k in (0..free).rev() {
        let beyond = if k + 1 < count { drop[k + 1] / series[k] } else { 0.0 };
        drop[k] = (load[k] + beyond) / diagonal[k];
    }
    drop
}

const VDD_NODES: [f64; 6] = [20.0, 120.0, 196.0, 220.0, 320.0, 420.0];

// Metal2 strap (10 um of 2 um) and the Via1 of 4 cuts from V0 to the rail
fn vdd_feed_ohms() -> f64 {
    METAL2_RSQ * 10.0 / 2.0 + 20.0 / 4.0
}

// m0 draws at VDD! (220 um) and VDDARRAY! (320 um) in the given shares
fn vdd_drops(loads: Loads, vdd_bang: f64, vdd_array: f64) -> Vec<f64> {
    let currents = [(120.0, loads.u0), (196.0, loads.u1), (220.0, loads.m0 * vdd_bang), (320.0, loads.m0 * vdd_array)];
    ladder(&VDD_NODES, true, &[(20.0, vdd_feed_ohms())], &currents)
}

fn worst(drops: &[f64]) -> f64 {
    drops.iter().cloned().fold(0.0, f64::max)
}

// VSS is fed at one point, so every branch carries the loads beyond it.
// Strap, Via1 of 2 cuts, 96 um and 75.9 um of 1 um rail, the 0.05 ohm link
// through u1's pin, 73.7 um of rail and m0's 1 mohm terminal link.
fn vss_worst(loads: Loads) -> f64 {
    let total = loads.u0 + loads.u1 + loads.m0;
    let rail = METAL1_RSQ / VSS_RAIL_W;
    total * (METAL2_RSQ * 10.0 / 2.0 + 20.0 / 2.0)
        + total * rail * 96.0
        + (loads.u1 + loads.m0) * rail * 75.9
        + loads.m0 * (0.05 + rail * 73.7 + 1e-3)
}

// -----------------------------------------------------------------------------
// Runs
// -----------------------------------------------------------------------------

fn lefs() -> Vec<PathBuf> {
    let mut lefs = tech();
    lefs.push(case("network/pgmacro.lef"));
    lefs
}

fn check(name: &str, sidecar: &Path) -> Run {
    check_in(&scratch(name), sidecar)
}

fn check_in(dir: &Path, sidecar: &Path) -> Run {
    let mut run = Run::new(dir, "check", case("network/block.def"), vec![sidecar.to_path_buf()]);
    run.lefs = lefs();
    run
}

fn fix(dir: &Path, def: &str, sidecar: &Path) -> Run {
    let mut run = Run::new(dir, "fix", case(def), vec![sidecar.to_path_buf()]);
    run.lefs = lefs();
    run.changes = Some(dir.join("out/result.changes"));
    run
}

const INPUTS: [&str; 6] =
    ["nominal.sidecar", "VDD.network", "VDD.terminals", "VSS.network", "VSS.terminals", "overload.sidecar"];

/// Copies the sidecars, networks and terminal files into the run's own
/// input folder with one exact edit, so that the relative NETWORK paths
/// resolve beside the copied sidecar. The edit's text must occur once.
fn variant(dir: &Path, file: &str, from: &str, to: &str) -> PathBuf {
    let folder = dir.join("in");
    std::fs::create_dir_all(&folder).unwrap();
    for name in INPUTS {
        let mut text = read(&case(&format!("network/{name}")));
        if name == file {
            assert_eq!(text.matches(from).count(), 1, "'{from}' should occur once in {name}");
            text = text.replacen(from, to, 1);
        }
        write(&folder.join(name), &text);
    }
    folder.join(file)
}

// -----------------------------------------------------------------------------
// Solved drops
// -----------------------------------------------------------------------------

// The VDD rail is held at both ends, at V0 through the strap and via and at
// V1 directly, and the BPinNode at m0's VDD! node is not held. The sinks of
// the network file (1 mA each) are not used. Held V1 or BPinNode would give
// the figures below, far from the hand solution.
#[test]
fn network_drops_match_the_hand_ladder() {
    let report = check("network_nominal", &case("network/nominal.sidecar")).complete();

    let drops = vdd_drops(NOMINAL, 0.5, 0.5);
    let expected = worst(&drops);
    assert_close(expected, 9.7705, 1e-4, "hand figure of the VDD ladder");
    let currents = [(120.0, 0.10), (196.0, 0.08), (220.0, 0.12), (320.0, 0.12)];
    let unheld_end = worst(&ladder(&VDD_NODES, false, &[(20.0, vdd_feed_ohms())], &currents));
    let held_pin_node = worst(&ladder(&VDD_NODES, true, &[(20.0, vdd_feed_ohms()), (220.0, 1e-6)], &currents));
    assert!(unheld_end > 1.5 * expected && held_pin_node < 0.9 * expected, "the case must tell the readings apart");

    let vdd = report.net("VDD", "full", "mV");
    assert_close(vdd.worst_before, expected, 0.002, "VDD worst drop");
    assert_close(report.net("VSS", "full", "mV").worst_before, vss_worst(NOMINAL), 0.002, "VSS worst drop");

    // Limited branches: VDD's rail piece from 320 to 420 um against 0.44 mA,
    // VSS's Via1 of two cuts against 0.8 mA
    let rail_end_ma = drops[4] / (METAL1_RSQ * 100.0 / VDD_RAIL_W);
    assert_close(report.net("VDD", "full", "x").worst_before, rail_end_ma / 0.44, 0.002, "VDD worst current ratio");
    let total = NOMINAL.u0 + NOMINAL.u1 + NOMINAL.m0;
    assert_close(report.net("VSS", "full", "x").worst_before, total / 0.8, 0.002, "VSS worst current ratio");
    assert!(report.spots().is_empty(), "nothing fails at 60 mV:\n{}", report.text);
}

// Without the source at the right end the rail hangs from V0 alone.
#[test]
fn every_source_node_is_held() {
    let dir = scratch("network_one_source");
    let sidecar = variant(&dir, "VDD.network", "V1 Node_Metal1_420000_23780 0 DC 1.200000\n", "");
    let report = check_in(&dir, &sidecar.with_file_name("nominal.sidecar")).complete();

    let currents = [(120.0, 0.10), (196.0, 0.08), (220.0, 0.12), (320.0, 0.12)];
    let expected = worst(&ladder(&VDD_NODES, false, &[(20.0, vdd_feed_ohms())], &currents));
    assert_close(expected, 28.1136, 1e-4, "hand figure fed from V0 only");
    assert_close(report.net("VDD", "full", "mV").worst_before, expected, 0.002, "VDD worst drop fed from V0 only");
}

// m0 has terminals at VDD! and VDDARRAY!, so each takes half of its 0.24 mA.
// With one of them left out of the terminals file, the other takes it all.
#[test]
fn instance_current_is_shared_equally_over_its_terminals() {
    let both = check("network_share_both", &case("network/nominal.sidecar")).complete();
    assert_close(both.net("VDD", "full", "mV").worst_before, worst(&vdd_drops(NOMINAL, 0.5, 0.5)), 0.002, "halves");

    for (pin, bang, array) in [("VDDARRAY!", 1.0, 0.0), ("VDD!", 0.0, 1.0)] {
        let dir = scratch(&format!("network_share_{}", if bang > 0.5 { "bang" } else { "array" }));
        let line = format!("TERMINAL m0 {pin} ITermNode_Metal1_{}_23780\n", if pin == "VDD!" { 220000 } else { 320000 });
        let terminals = variant(&dir, "VDD.terminals", &line, "");
        let report = check_in(&dir, &terminals.with_file_name("nominal.sidecar")).complete();
        let expected = worst(&vdd_drops(NOMINAL, bang, array));
        assert!((expected - worst(&vdd_drops(NOMINAL, 0.5, 0.5))).abs() > 1.0, "the case must tell the shares apart");
        assert_close(report.net("VDD", "full", "mV").worst_before, expected, 0.002, &format!("m0 without {pin}"));
    }
}

// -----------------------------------------------------------------------------
// Current limits
// -----------------------------------------------------------------------------

// Overload currents: VDD's rail piece from 320 to 420 um carries 0.471 mA
// against 0.44 mA, VSS's Via1 (10 ohm, so two cuts) 0.84 mA against 0.8 mA.
// The 0.05 ohm link through u1's pin and m0's terminal links carry 0.6 mA
// (VSS) and 0.3 mA (VDD) with no limit, and the 1 um VSS rail stays under.
#[test]
fn wires_and_vias_are_judged_and_links_are_not() {
    let report = check("network_overload", &case("network/overload.sidecar")).complete();

    let drops = vdd_drops(OVERLOAD, 0.5, 0.5);
    let rail_end_ma = drops[4] / (METAL1_RSQ * 100.0 / VDD_RAIL_W);
    assert_close(rail_end_ma, 0.4706, 1e-3, "hand figure of the rail end");
    let vdd = report.net("VDD", "full", "x");
    assert_close(vdd.worst_before, rail_end_ma / 0.44, 0.002, "VDD worst current ratio");
    assert_eq!(vdd.fail_before, 1, "only the rail end fails on VDD:\n{}", report.text);

    let total = OVERLOAD.u0 + OVERLOAD.u1 + OVERLOAD.m0;
    let vss = report.net("VSS", "full", "x");
    assert_close(vss.worst_before, total / 2.0 / 0.4, 0.002, "VSS worst current ratio (per cut)");
    assert_eq!(vss.fail_before, 1, "only the via fails on VSS:\n{}", report.text);

    let current: Vec<Spot> = report.spots().into_iter().filter(|s| s.kind == "current").collect();
    assert_eq!(current.len(), 2, "one current spot per net expected:\n{}", report.text);

    let wire = current.iter().find(|s| s.net == "VDD").expect("no VDD current spot");
    assert!(wire.rect.gap(&Rect::um(320.0, 23.56, 420.0, 24.0)) == 0.0, "VDD spot {:?} must lie on the rail end", wire.rect);
    assert!(wire.rect.x0 >= dbu(320.0), "VDD spot {:?} reaches m0's terminal at 320 um", wire.rect);
    assert_close(wire.before, rail_end_ma, 0.005, "VDD spot current (mA)");
    assert_close(wire.limit, 0.44, 0.005, "limit of the 0.44 um rail (mA)");

    let via = current.iter().find(|s| s.net == "VSS").expect("no VSS current spot");
    assert!(via.rect.contains(dbu(24.0), dbu(20.0)), "VSS spot {:?} must hold the via at (24, 20) um", via.rect);
    assert!(via.rect.x1 < dbu(120.0), "VSS spot {:?} reaches the links", via.rect);
    let per_cut = (via.before - total / 2.0).abs() < 0.005 && (via.limit - 0.4).abs() < 0.002;
    let array = (via.before - total).abs() < 0.005 && (via.limit - 0.8).abs() < 0.002;
    assert!(per_cut || array, "VSS via spot gives {} mA against {} mA", via.before, via.limit);
}

// -----------------------------------------------------------------------------
// New metal on the network
// -----------------------------------------------------------------------------

// The stack of g1 lands on the rail at 81.26 um, between the nodes at 20 and
// 120 um, and on the TopMetal1 strap between its held ends (y 10 and 37 um).
// Both resistors are split by length. The stack adds 4 x 20/4 + 4/2 ohm.
#[test]
fn replayed_stack_splits_the_rail_resistor() {
    let dir = scratch("network_stack_replay");
    let run = fix(&dir, "network/block.def", &case("network/nominal.sidecar"))
        .replay(&case("network/stack.changes"))
        .withdraw_only();
    let report = run.complete();
    let result = run.result_changes();
    let original = Changes::load(&case("network/stack.changes"));
    assert_kept_unchanged(&report, &result, original.group("g1"));

    let below = TOPMETAL1_RSQ * (23.78 - 10.0) / 2.2;
    let above = TOPMETAL1_RSQ * (37.0 - 23.78) / 2.2;
    let stack = 4.0 * 20.0 / 4.0 + 4.0 / 2.0 + below * above / (below + above);
    let mut nodes = VDD_NODES.to_vec();
    nodes.insert(1, 81.26);
    let currents = [(120.0, 0.10), (196.0, 0.08), (220.0, 0.12), (320.0, 0.12)];
    let expected = worst(&ladder(&nodes, true, &[(20.0, vdd_feed_ohms()), (81.26, stack)], &currents));
    assert_close(expected, 8.4110, 1e-4, "hand figure with the stack");

    // Joined at the nearest node (120 um) through 38.74 um of rail instead
    let nearest = worst(&ladder(
        &VDD_NODES,
        true,
        &[(20.0, vdd_feed_ohms()), (120.0, stack + METAL1_RSQ * 38.74 / VDD_RAIL_W)],
        &currents,
    ));
    assert!((nearest - expected).abs() > 0.05 * expected, "the case must tell a split from a join");

    let vdd = report.net("VDD", "full", "mV");
    assert_close(vdd.worst_before, worst(&vdd_drops(NOMINAL, 0.5, 0.5)), 0.002, "VDD worst drop before");
    assert_close(vdd.worst_after, expected, 0.002, "VDD worst drop after the stack");
    let vss = report.net("VSS", "full", "mV");
    assert_close(vss.worst_after, vss_worst(NOMINAL), 0.002, "VSS is untouched");
}

// -----------------------------------------------------------------------------
// Replay of landing pads inside own-net metal
// -----------------------------------------------------------------------------

// q_keep is kept out and lies 1.9 um from the TopMetal1 pad of the only stack
// site, inside the 6.2 um clearance on TopMetal1 and outside it on Metal1 to
// Metal5. The pad lies inside the VDD strap, so the selection may take it,
// and a replay of its own list on the same export must keep it.
fn keep_out_net() -> Rect {
    Rect::um(84.0, 20.68, 85.64, 26.82)
}

fn topmetal1_pads(group: &Group) -> Vec<Rect> {
    group.rects().into_iter().filter(|(layer, _)| layer == "TopMetal1").map(|(_, r)| r).collect()
}

#[test]
fn replay_keeps_a_pad_inside_its_own_strap() {
    let first_dir = scratch("network_keepout_first");
    let first = fix(&first_dir, "network/keepout.def", &case("network/keepout.sidecar")).rules("network/keepout.rules");
    first.complete();
    let selected = first.result_changes();
    let strap = Rect::um(track_x(35) - 1.1, 10.0, track_x(35) + 1.1, 37.0);
    let stacks: Vec<&Group> = selected.groups.iter().filter(|g| !topmetal1_pads(g).is_empty()).collect();
    assert!(!stacks.is_empty(), "the selection took no stack onto the strap:\n{}", selected.text);
    for group in &stacks {
        for pad in topmetal1_pads(group) {
            assert!(pad.gap(&keep_out_net()) < 6200.0, "pad {:?} of {} is outside the clearance", pad, group.id);
        }
    }

    let dir = scratch("network_keepout_replay");
    let replay = fix(&dir, "network/keepout.def", &case("network/keepout.sidecar"))
        .rules("network/keepout.rules")
        .replay(first.changes.as_ref().unwrap())
        .withdraw_only();
    let report = replay.complete();
    let result = replay.result_changes();
    assert!(report.dropped().is_empty(), "nothing should be dropped:\n{}", report.text);
    for group in &selected.groups {
        assert_kept_unchanged(&report, &result, group);
        for pad in topmetal1_pads(group) {
            assert!(strap.contains(pad.x0, pad.y0) && strap.contains(pad.x1, pad.y1), "pad {:?} leaves the strap", pad);
        }
    }
}

// The stack of wide_pad.changes sits 0.76 um left of the strap's centre, and
// its TopMetal1 pad (1.26 by 2.1 um) leaves the strap by 0.29 um, 2.87 um from
// q_keep. It is new metal within the clearance of a kept-out net.
#[test]
fn replayed_pad_outside_its_own_strap_keeps_the_clearance() {
    let changes = case("network/wide_pad.changes");
    let wide = Changes::load(&changes);
    let pads = topmetal1_pads(wide.group("g1"));
    assert_eq!(pads, vec![Rect::um(79.87, 22.73, 81.13, 24.83)], "TopMetal1 pad of the case");

    let dir = scratch("network_keepout_wide_pad");
    let run = fix(&dir, "network/keepout.def", &case("network/keepout.sidecar"))
        .rules("network/keepout.rules")
        .replay(&changes)
        .withdraw_only();
    let report = run.complete();
    assert_dropped_with_reason(&report, &run.result_changes(), wide.group("g1"));

    // Control: the same list with q_keep not kept out
    let control_dir = scratch("network_keepout_wide_pad_free");
    let control = fix(&control_dir, "network/keepout.def", &case("network/keepout.sidecar"))
        .replay(&changes)
        .withdraw_only();
    let report = control.complete();
    assert_kept_unchanged(&report, &control.result_changes(), wide.group("g1"));
}

// -----------------------------------------------------------------------------
// Input errors
// -----------------------------------------------------------------------------

/// Status 1, every needle in the message (a line as a whole number), and no
/// output file.
fn expect_input_error(run: &Run, needles: &[&str], line: Option<u64>) {
    let outcome = run.exec();
    outcome.expect_code(1);
    let text = outcome.text();
    for needle in needles {
        assert!(text.contains(needle), "message must name '{needle}'\ncommand: {}\nmessage:\n{text}", outcome.command_line);
    }
    if let Some(line) = line {
        assert!(names_number(&text, line), "message must name line {line}\ncommand: {}\nmessage:\n{text}", outcome.command_line);
    }
    let left = listing(&run.out_dir());
    assert!(left.is_empty(), "an input error left files behind: {left:?}\ncommand: {}", outcome.command_line);
}

/// A fix run on a variant with one edit, which must stop with an input error
/// naming the edited file and, when given, the line that holds `marker`.
fn reject(name: &str, file: &str, from: &str, to: &str, marker: Option<&str>, needles: &[&str]) {
    let dir = scratch(name);
    let edited = variant(&dir, file, from, to);
    let run = fix(&dir, "network/block.def", &edited.with_file_name("nominal.sidecar"));
    let line = marker.map(|m| line_of(&edited, m));
    let mut all = vec![file];
    all.extend_from_slice(needles);
    expect_input_error(&run, &all, line);
}

#[test]
fn base_network_runs_clean() {
    let dir = scratch("network_base_fix");
    let sidecar = variant(&dir, "nominal.sidecar", "MODE full", "MODE full");
    fix(&dir, "network/block.def", &sidecar).complete();
}

#[test]
fn network_record_for_one_net_only() {
    reject("network_one_net", "nominal.sidecar", "NETWORK VSS VSS.network VSS.terminals\n", "", None, &[]);
}

// The path is resolved beside the sidecar and named in the message.
#[test]
fn network_file_missing() {
    let dir = scratch("network_missing_file");
    let edited = variant(&dir, "nominal.sidecar", "VDD VDD.network", "VDD absent.network");
    let run = fix(&dir, "network/block.def", &edited);
    expect_input_error(&run, &[&dir.join("in/absent.network").to_string_lossy()], None);
}

// openroad's writer can stop part way
#[test]
fn network_without_end() {
    reject("network_no_end", "VDD.network", "\n.END\n", "\n", None, &[]);
}

#[test]
fn network_text_after_end() {
    reject("network_after_end", "VDD.network", ".END\n", ".END\nR99 Node_Metal1_20000_23780 Node_Metal1_120000_23780 R=1\n", Some("R99"), &[]);
}

#[test]
fn network_malformed_line() {
    reject(
        "network_malformed",
        "VDD.network",
        "R3 Node_Metal1_120000_23780 Node_Metal1_196000_23780 2.331818e+01",
        "R3 Node_Metal1_120000_23780 2.331818e+01",
        Some("R3 "),
        &[],
    );
}

#[test]
fn network_unknown_element() {
    reject("network_element", "VDD.network", "I1 ITermNode", "C1 ITermNode", Some("C1 "), &[]);
}

#[test]
fn network_bad_resistance() {
    reject(
        "network_bad_resistance",
        "VDD.network",
        "R6 Node_Metal1_320000_23780 Node_Metal1_420000_23780 R=3.068182e+01",
        "R6 Node_Metal1_320000_23780 Node_Metal1_420000_23780 R=3.06.8182e+01",
        Some("R6 "),
        &[],
    );
}

#[test]
fn network_negative_resistance() {
    reject(
        "network_negative_resistance",
        "VDD.network",
        "R6 Node_Metal1_320000_23780 Node_Metal1_420000_23780 R=3.068182e+01",
        "R6 Node_Metal1_320000_23780 Node_Metal1_420000_23780 R=-3.068182e+01",
        Some("R6 "),
        &[],
    );
}

// A resistance of 0 ohm is either refused or read as a short, which joins
// m0's two nodes (220 and 320 um) into one, 100 um from the held end.
#[test]
fn network_zero_resistance() {
    let dir = scratch("network_zero_resistance");
    let edited = variant(
        &dir,
        "VDD.network",
        "R5 Node_Metal1_220000_23780 Node_Metal1_320000_23780 3.068182e+01",
        "R5 Node_Metal1_220000_23780 Node_Metal1_320000_23780 0",
    );
    let run = fix(&dir, "network/block.def", &edited.with_file_name("nominal.sidecar"));
    let outcome = run.exec();
    if outcome.code == Some(1) {
        expect_input_error(&run, &["VDD.network"], Some(line_of(&edited, "R5 ")));
        return;
    }
    outcome.expect_code(0);
    let currents = [(120.0, 0.10), (196.0, 0.08), (220.0, 0.24)];
    let shorted = worst(&ladder(&[20.0, 120.0, 196.0, 220.0, 320.0], true, &[(20.0, vdd_feed_ohms())], &currents));
    let report = Report::load(&run.report);
    assert_close(report.net("VDD", "full", "mV").worst_before, shorted, 0.002, "VDD worst drop with m0's nodes shorted");
}

#[test]
fn network_node_of_another_form() {
    reject(
        "network_node_form",
        "VDD.network",
        "R4 Node_Metal1_196000_23780",
        "R4 PinNode_Metal1_196000_23780",
        Some("R4 "),
        &["PinNode_Metal1_196000_23780"],
    );
}

#[test]
fn network_node_without_y() {
    reject(
        "network_node_no_y",
        "VDD.network",
        "R4 Node_Metal1_196000_23780",
        "R4 Node_Metal1_196000",
        Some("R4 "),
        &[],
    );
}

#[test]
fn network_unknown_layer() {
    reject("network_layer", "VDD.network", "BPinNode_Metal1_220000_23900", "BPinNode_Metal9_220000_23900", Some("R8 "), &["Metal9"]);
}

#[test]
fn network_without_resistors() {
    let dir = scratch("network_no_resistor");
    let text = read(&case("network/VSS.network"));
    let kept: String = text.lines().filter(|l| !l.starts_with('R')).map(|l| format!("{l}\n")).collect();
    let edited = variant(&dir, "VSS.network", &text, &kept);
    let run = fix(&dir, "network/block.def", &edited.with_file_name("nominal.sidecar"));
    expect_input_error(&run, &["VSS.network"], None);
}

#[test]
fn network_without_sources() {
    reject("network_no_source", "VSS.network", "V0 Node_Metal2_24000_10000 0 DC 0.000000\n", "", None, &[]);
}

#[test]
fn terminals_of_unknown_version() {
    reject("terminals_version", "VDD.terminals", "PGSTRAP_TERMINALS 1", "PGSTRAP_TERMINALS 2", None, &[]);
}

#[test]
fn terminals_of_another_net() {
    reject("terminals_net", "VDD.terminals", "NET VDD", "NET VSS", Some("NET VSS"), &[]);
}

#[test]
fn terminal_on_a_node_outside_the_network() {
    reject(
        "terminals_node",
        "VDD.terminals",
        "TERMINAL u1 VDD ITermNode_Metal1_196000_23780",
        "TERMINAL u1 VDD ITermNode_Metal1_197000_23780",
        Some("TERMINAL u1"),
        &["ITermNode_Metal1_197000_23780"],
    );
}

#[test]
fn terminal_of_an_instance_missing_from_the_def() {
    reject(
        "terminals_instance",
        "VDD.terminals",
        "TERMINAL u1 VDD",
        "TERMINAL u9 VDD ITermNode_Metal1_120000_23780\nTERMINAL u1 VDD",
        Some("TERMINAL u9"),
        &["u9"],
    );
}

// u0 draws current and has no terminal on VDD. The message names u0 and the
// net, and the file check stands for the terminals file.
#[test]
fn loaded_instance_without_a_terminal() {
    let dir = scratch("terminals_missing");
    let edited = variant(&dir, "VDD.terminals", "TERMINAL u0 VDD ITermNode_Metal1_120000_23780\n", "");
    let run = fix(&dir, "network/block.def", &edited.with_file_name("nominal.sidecar"));
    expect_input_error(&run, &["u0", "VDD"], None);
}
