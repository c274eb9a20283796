// =============================================================================
// guard_rounds.rs — replays around kept-out nets and withdrawals
// =============================================================================

mod common;
use common::*;

// The clearance of a kept-out net is read as that of a clock net. Only its
// least reading is checked on Metal2 to Metal4 (0.21 um spacing plus two
// pitches of 0.42 um), and every keep-out net of these cases lies 0.495 um from
// the metal it must withdraw, which is legal by spacing alone.
const KEEPOUT_CLEARANCE: f64 = 1050.0;
const CLEARANCE_LAYERS: [&str; 3] = ["Metal2", "Metal3", "Metal4"];

fn replayed(changes: &str) -> Changes {
    Changes::load(&case(changes))
}

fn assert_clear_of(changes: &[&Group], wire: &Rect, layers: &[&str], what: &str) {
    for group in changes {
        for (layer, rect) in group.rects() {
            if !layers.contains(&layer.as_str()) {
                continue;
            }
            let gap = rect.gap(wire);
            assert!(
                gap >= KEEPOUT_CLEARANCE,
                "group {} puts {layer} {rect:?} {:.3} um from {what}, inside its clearance of {:.2} um",
                group.id,
                gap / DBU,
                KEEPOUT_CLEARANCE / DBU
            );
        }
    }
}

// =============================================================================
// Withdrawal that overloads the stack left behind
// =============================================================================

// A 0.44 um VDD rail of 4000 um is fed only at its ends and loaded with
// 0.672 mA near its middle, under two fed TopMetal1 straps at 1909.82 and
// 2110.46 um. g1 and g2 are single-cut stacks from those straps to the rail,
// g3 a four-cut stack onto the 1 um VSS rail far off. q_grant runs on Metal3
// 0.495 um from the Metal3 pad of g1.
const OVERLOAD_DEF: &str = "withdraw_overload/block.def";
const OVERLOAD_SIDECAR: &str = "withdraw_overload/block.sidecar";
const OVERLOAD_CHANGES: &str = "withdraw_overload/stacks.changes";

fn overload_run(name: &str) -> Run {
    Run::fix(&scratch(name), OVERLOAD_DEF, &[OVERLOAD_SIDECAR]).replay(&case(OVERLOAD_CHANGES)).withdraw_only()
}

// The harness applies the stacks to the DEF. With both VDD stacks each cut
// carries about 0.29 mA (0.72 of its limit), with g2 alone about 0.49 mA.
#[test]
fn overload_case_holds_its_premises() {
    let run = overload_run("overload_premises");
    let stacks = replayed(OVERLOAD_CHANGES);

    let start = check_applied(&run, &stacks.only(&[]), "overload_premises_start");
    for net in ["VDD", "VSS"] {
        assert_eq!(start.net(net, "full", "x").fail_before, 0, "{net}: the start has no current violation");
    }

    let both = check_applied(&run, &stacks, "overload_premises_both");
    let current = both.net("VDD", "full", "x");
    assert_eq!(current.fail_before, 0, "both VDD stacks are under their limit:\n{}", both.text);
    assert!(
        current.worst_before > 0.6 && current.worst_before <= 0.85,
        "each VDD cut should carry about 0.29 mA (0.72 of 0.4 mA), worst ratio {}",
        current.worst_before
    );
    assert_eq!(both.net("VSS", "full", "x").fail_before, 0);

    let alone = check_applied(&run, &stacks.only(&["g2", "g3"]), "overload_premises_g2_alone");
    let current = alone.net("VDD", "full", "x");
    assert!(current.fail_before > 0 && current.worst_before >= 1.1, "g2 alone must overload its cuts, worst ratio {}", current.worst_before);

    let report = run.complete();
    let result = run.result_changes();
    assert!(report.dropped().is_empty(), "without a keep-out nothing is withdrawn:\n{}", report.text);
    for group in &stacks.groups {
        assert_kept_unchanged(&report, &result, group);
    }
}

#[test]
fn withdraw_only_drops_a_stack_left_overloaded_by_a_withdrawal() {
    let run = overload_run("overload_keepout").rules("withdraw_overload/keepout.rules");
    let report = run.complete();
    let result = run.result_changes();
    let stacks = replayed(OVERLOAD_CHANGES);

    assert_dropped_with_reason(&report, &result, stacks.group("g1"));
    assert_dropped_with_reason(&report, &result, stacks.group("g2"));
    assert_kept_unchanged(&report, &result, stacks.group("g3"));
    assert_eq!(result.groups.len(), 1, "a withdraw-only round adds nothing:\n{}", result.text);
    assert_open_reasons(&report);

    let applied = check_applied(&run, &result, "overload_keepout_applied");
    for net in ["VDD", "VSS"] {
        let current = applied.net(net, "full", "x");
        assert_eq!(current.fail_before, 0, "{net}: the kept groups leave a current violation:\n{}", applied.text);
        assert!(report.net(net, "full", "x").worst_after <= 1.0, "{net}: the report claims a current over its limit");
    }
}

// =============================================================================
// Only the group beside the kept-out net is withdrawn
// =============================================================================

// The strap_only block with signal nets of 5 ns slack. g1 is a VDD strap on the
// middle track with stacks on both VDD rails, g2 a VSS strap 684 um to its left.
// q_head runs on Metal3 for 30 um over the middle track, 0.495 um above the
// Metal3 pad of the upper VDD stack of g1.
const GUARD_DEF: &str = "guard_keepout/block.def";
const GUARD_SIDECAR: &str = "guard_keepout/block.sidecar";

fn guard_run(name: &str, changes: &str, rules: Option<&str>, withdraw_only: bool) -> Run {
    let mut run = Run::fix(&scratch(name), GUARD_DEF, &[GUARD_SIDECAR]).replay(&case(changes));
    if let Some(rules) = rules {
        run = run.rules(rules);
    }
    if withdraw_only {
        run = run.withdraw_only();
    }
    run
}

fn q_head_wire() -> Rect {
    let x = track_x(middle_track(3030.0));
    Rect::um(x - 15.1, 31.98, x + 15.1, 32.18)
}

#[test]
fn both_groups_replay_whole_without_a_keep_out() {
    let run = guard_run("guard_two_control", "guard_keepout/two_groups.changes", None, true);
    let report = run.complete();
    let result = run.result_changes();
    assert!(report.dropped().is_empty(), "nothing should be dropped:\n{}", report.text);
    for group in &replayed("guard_keepout/two_groups.changes").groups {
        assert_kept_unchanged(&report, &result, group);
    }
}

fn expect_only_blamed_group_withdrawn(name: &str, withdraw_only: bool) {
    let run = guard_run(name, "guard_keepout/two_groups.changes", Some("guard_keepout/keepout_head.rules"), withdraw_only);
    let report = run.complete();
    let result = run.result_changes();
    let original = replayed("guard_keepout/two_groups.changes");

    assert_dropped_with_reason(&report, &result, original.group("g1"));
    assert_kept_unchanged(&report, &result, original.group("g2"));
    assert_eq!(report.dropped().len(), 1, "only g1 lies beside q_head:\n{}", report.text);
    if withdraw_only {
        assert_eq!(result.groups.len(), 1, "a withdraw-only round adds nothing:\n{}", result.text);
    }
    assert_open_reasons(&report);
}

#[test]
fn replay_withdraws_only_the_group_beside_the_kept_out_net() {
    expect_only_blamed_group_withdrawn("guard_two_replay", false);
}

#[test]
fn withdraw_only_round_withdraws_only_the_group_beside_the_kept_out_net() {
    expect_only_blamed_group_withdrawn("guard_two_withdraw", true);
}

// =============================================================================
// Clearance of a kept-out net by layer
// =============================================================================

// g1 of metal4_strap is a 1.6 um Metal4 VDD strap at 2400.3 um that crosses
// over q_m3 (Metal3, y 40 um) away from its stacks. g1 of topmetal1_strap is a
// TopMetal1 VDD strap at 1971.38 um over q_m2 (Metal2, y 40 um), 8.5 um from
// its nearest stack.
#[test]
fn metal4_and_topmetal1_straps_replay_whole_without_a_keep_out() {
    for changes in ["metal4_strap", "topmetal1_strap"] {
        let run = guard_run(&format!("guard_{changes}_control"), &format!("guard_keepout/{changes}.changes"), None, true);
        let report = run.complete();
        let result = run.result_changes();
        assert_kept_unchanged(&report, &result, replayed(&format!("guard_keepout/{changes}.changes")).group("g1"));
        assert!(report.net("VDD", "full", "mV").worst_after <= 60.0, "{changes} alone should bring VDD under 60 mV");
    }
}

#[test]
fn metal4_strap_over_a_kept_out_metal3_net_is_dropped_in_a_replay() {
    let run = guard_run("guard_metal4_replay", "guard_keepout/metal4_strap.changes", Some("guard_keepout/keepout_m3.rules"), false);
    let report = run.complete();
    let result = run.result_changes();
    assert_dropped_with_reason(&report, &result, replayed("guard_keepout/metal4_strap.changes").group("g1"));
    assert_open_reasons(&report);
}

#[test]
fn metal4_strap_over_a_kept_out_metal3_net_is_dropped_in_a_withdraw_only_round() {
    let run = guard_run("guard_metal4_withdraw", "guard_keepout/metal4_strap.changes", Some("guard_keepout/keepout_m3.rules"), true);
    let report = run.complete();
    let result = run.result_changes();
    assert_dropped_with_reason(&report, &result, replayed("guard_keepout/metal4_strap.changes").group("g1"));
    assert!(result.groups.is_empty(), "a withdraw-only round adds nothing:\n{}", result.text);
}

// Metal2 and TopMetal1 are four layers apart, but a kept-out net keeps its
// clearance on every layer in plan view, in a replay that may select again as
// in a withdraw-only round.
#[test]
fn topmetal1_strap_over_a_kept_out_metal2_net_is_dropped_in_a_replay() {
    let run = guard_run("guard_tm1_replay", "guard_keepout/topmetal1_strap.changes", Some("guard_keepout/keepout_m2.rules"), false);
    let report = run.complete();
    let result = run.result_changes();
    assert_dropped_with_reason(&report, &result, replayed("guard_keepout/topmetal1_strap.changes").group("g1"));
    assert_open_reasons(&report);
}

#[test]
fn topmetal1_strap_over_a_kept_out_metal2_net_is_dropped_in_a_withdraw_only_round() {
    let run = guard_run("guard_tm1_withdraw", "guard_keepout/topmetal1_strap.changes", Some("guard_keepout/keepout_m2.rules"), true);
    let report = run.complete();
    let result = run.result_changes();
    assert_dropped_with_reason(&report, &result, replayed("guard_keepout/topmetal1_strap.changes").group("g1"));
    assert!(result.groups.is_empty(), "a withdraw-only round adds nothing:\n{}", result.text);
}

// =============================================================================
// Selection after a withdrawal
// =============================================================================

// Without g1 VDD drops about 78 mV again, so the loop must add VDD metal. The
// tracks that q_head spans are the best ones, and their stacks on the upper
// VDD rail would land within its clearance.
#[test]
fn reselection_keeps_the_clearance_of_the_kept_out_net() {
    let run = guard_run("guard_reselect", "guard_keepout/two_groups.changes", Some("guard_keepout/keepout_head.rules"), false);
    let report = run.complete();
    let result = run.result_changes();
    let original = replayed("guard_keepout/two_groups.changes");

    assert_dropped_with_reason(&report, &result, original.group("g1"));
    let added = new_groups(&result, &original);
    assert!(added.iter().any(|g| g.nets() == ["VDD"]), "the loop must select new VDD metal:\n{}", result.text);
    assert_clear_of(&added, &q_head_wire(), &CLEARANCE_LAYERS, "q_head");
    let drop = report.net("VDD", "full", "mV");
    assert!(drop.worst_after <= 60.0, "VDD must be fixed again, reported {} mV", drop.worst_after);
    assert_open_reasons(&report);
}

// =============================================================================
// Reasons of open hot spots after replays
// =============================================================================

// One row where only VDD fails (about 98 mV) and TopMetal1, the only strap
// layer allowed, is blocked but for one window at the middle track. q_tail runs
// on Metal3 0.495 um above the VDD stack site of that window.
const WINDOW_DEF: &str = "keepout_window/block.def";
const WINDOW_SIDECAR: &str = "keepout_window/block.sidecar";

fn window_run(name: &str, rules: &str, replay: bool, withdraw_only: bool) -> Run {
    let mut run = Run::fix(&scratch(name), WINDOW_DEF, &[WINDOW_SIDECAR]).rules(rules);
    if replay {
        run = run.replay(&case("keepout_window/window.changes"));
    }
    if withdraw_only {
        run = run.withdraw_only();
    }
    run
}

#[test]
fn window_strap_replays_whole_without_a_keep_out() {
    let run = window_run("window_control", "keepout_window/tm1.rules", true, false);
    let report = run.complete();
    let result = run.result_changes();
    assert_kept_unchanged(&report, &result, replayed("keepout_window/window.changes").group("g1"));
    assert!(report.net("VDD", "full", "mV").worst_after <= 60.0, "the window strap fixes VDD:\n{}", report.text);
}

#[test]
fn open_spots_carry_a_listed_reason_around_keep_outs_and_replays() {
    let runs = [
        ("reasons_window_fix", window_run("reasons_window_fix", "keepout_window/keepout.rules", false, false)),
        ("reasons_window_replay", window_run("reasons_window_replay", "keepout_window/keepout.rules", true, false)),
        ("reasons_window_withdraw", window_run("reasons_window_withdraw", "keepout_window/keepout.rules", true, true)),
        (
            "reasons_guard_withdraw",
            guard_run("reasons_guard_withdraw", "guard_keepout/two_groups.changes", Some("guard_keepout/keepout_head.rules"), true),
        ),
        ("reasons_overload_withdraw", overload_run("reasons_overload_withdraw").rules("withdraw_overload/keepout.rules")),
    ];
    for (name, run) in runs {
        let report = run.complete();
        assert!(!open_spots(&report).is_empty(), "{name}: a VDD hot spot must stay open:\n{}", report.text);
        assert_open_reasons(&report);
    }
}

// The spot's only site lies within the clearance of a kept-out net, which the
// reason timing_keepout names, both in a first run given the keep-out and in
// a replay that withdrew the window's strap.
#[test]
fn only_site_beside_a_kept_out_net_is_reported_as_timing_keepout() {
    let q_tail = {
        let x = track_x(middle_track(3030.0));
        Rect::um(x - 15.1, 24.42, x + 15.1, 24.62)
    };
    let mut faults = Vec::new();
    for (name, replay) in [("window_keepout_fix", false), ("window_keepout_replay", true)] {
        let run = window_run(name, "keepout_window/keepout.rules", replay, false);
        let report = run.complete();
        let result = run.result_changes();
        let vdd: Vec<&Group> = result.groups.iter().filter(|g| g.nets() == ["VDD"]).collect();
        assert_clear_of(&vdd, &q_tail, &CLEARANCE_LAYERS, "q_tail");
        for spot in report.spots().into_iter().filter(|s| s.net == "VDD" && s.kind == "drop") {
            if (spot.state.as_str(), spot.reason.as_str()) != ("open", "timing_keepout") {
                faults.push(format!("{name}: hot spot {} is {} {}", spot.id, spot.state, spot.reason));
            }
        }
    }
    assert!(faults.is_empty(), "expected the VDD spot open for timing_keepout:\n{}", faults.join("\n"));
}

// =============================================================================
// The checks themselves reject bad results
// =============================================================================

const SELF_TEST_REPORT: &str = "PGSTRAP_REPORT 1
UNITS 1000
DESIGN guard_keepout
LIMIT drop 60.000
SPOT VDD.full.1 VDD full drop 762240 23780 2255520 31340 78.451 78.451 60.000 open iteration_limit
GROUP g1 strap VDD.full.1 dropped 0 166.691 12 replayed
GROUP g2 strap VSS.full.1 kept 0 142.969 17 replayed
DROPPED g1 timing_keepout q_head@Metal3
";

fn self_test_report(name: &str, text: &str) -> Report {
    let path = scratch(name).join("out/result.report");
    write(&path, text);
    Report::load(&path)
}

fn rejects(check: impl FnOnce() + std::panic::UnwindSafe) -> bool {
    std::panic::catch_unwind(check).is_err()
}

#[test]
fn guard_checks_reject_bad_results() {
    let original = replayed("guard_keepout/two_groups.changes");
    let good = self_test_report("guard_self_test_good", SELF_TEST_REPORT);
    let result = original.only(&["g2"]);
    assert_dropped_with_reason(&good, &result, original.group("g1"));
    assert_kept_unchanged(&good, &result, original.group("g2"));
    assert_open_reasons(&good);

    let (report, all) = (good.clone(), original.clone());
    let g1 = original.group("g1").clone();
    assert!(rejects(move || assert_dropped_with_reason(&report, &all, &g1)), "a dropped group left in the list must be rejected");

    let silent = self_test_report("guard_self_test_silent", &SELF_TEST_REPORT.replace("DROPPED g1 timing_keepout q_head@Metal3\n", ""));
    let (list, g1) = (result.clone(), original.group("g1").clone());
    assert!(rejects(move || assert_dropped_with_reason(&silent, &list, &g1)), "a drop without DROPPED must be rejected");

    let mut moved = result.clone();
    moved.groups[0].vias[0].x += 10;
    let (report, g2) = (good.clone(), original.group("g2").clone());
    assert!(rejects(move || assert_kept_unchanged(&report, &moved, &g2)), "a kept group with a moved via must be rejected");

    let dash = self_test_report("guard_self_test_dash", &SELF_TEST_REPORT.replace("open iteration_limit", "open -"));
    assert!(rejects(move || assert_open_reasons(&dash)), "an open spot with reason - must be rejected");

    // The stack pad that the middle VDD track would put on the upper rail lies
    // 0.54 um below q_head, one at 1545.02 um lies clear of it.
    let pad = |x: i64| Group {
        id: "g3".into(),
        kind: "strap".into(),
        spot: "VDD.full.1".into(),
        wires: vec![Wire { net: "VDD".into(), layer: "Metal3".into(), rect: Rect::new(x - 385, 31240, x + 385, 31440) }],
        vias: Vec::new(),
    };
    assert_clear_of(&[&pad(1545020)], &q_head_wire(), &CLEARANCE_LAYERS, "q_head");
    let near = pad(1524500);
    assert!(rejects(move || assert_clear_of(&[&near], &q_head_wire(), &CLEARANCE_LAYERS, "q_head")), "a pad 0.54 um from q_head must be rejected");
}
