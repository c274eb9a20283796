// =============================================================================
// withdraw_reasons.rs — open hot spots of withdraw-only rounds
// =============================================================================

mod common;
use common::*;

const LIMIT_MV: f64 = 60.0;

struct Block {
    design: &'static str,
    def: &'static str,
    sidecar: &'static str,
    rules: Option<&'static str>,
}

impl Block {
    /// A withdraw-only round on the block, replaying the given list or the
    /// block's own empty one.
    fn withdraw(&self, name: &str, changes: Option<&str>) -> Run {
        let list = changes.map(str::to_string).unwrap_or_else(|| format!("withdraw_reasons/{}.changes", self.design));
        let mut run = Run::fix(&scratch(name), self.def, &[self.sidecar]).replay(&case(&list)).withdraw_only();
        if let Some(rules) = self.rules {
            run = run.rules(rules);
        }
        run
    }
}

const STRAP_ONLY: Block =
    Block { design: "strap_only", def: "strap_only/block.def", sidecar: "strap_only/block.sidecar", rules: None };
const PLANTED: Block =
    Block { design: "strap_only", def: "replay/planted.def", sidecar: "strap_only/block.sidecar", rules: None };
const GUARD: Block = Block {
    design: "guard_keepout",
    def: "guard_keepout/block.def",
    sidecar: "guard_keepout/block.sidecar",
    rules: Some("guard_keepout/keepout_head.rules"),
};
const FORTY_RAILS: Block = Block {
    design: "spot_batches_forty",
    def: "spot_batches/forty.def",
    sidecar: "spot_batches/forty.sidecar",
    rules: Some("spot_batches/tm1.rules"),
};
const BLOCKED_RAILS: Block = Block {
    design: "spot_batches_blocked",
    def: "spot_batches/blocked.def",
    sidecar: "spot_batches/blocked.sidecar",
    rules: Some("spot_batches/tm1.rules"),
};
const NO_PIN: Block =
    Block { design: "block_pin", def: "block_pin/no_pin.def", sidecar: "block_pin/block.sidecar", rules: Some("block_pin/tm1.rules") };
const TOPMETAL1_PIN: Block = Block {
    design: "block_pin",
    def: "block_pin/topmetal1_pin.def",
    sidecar: "block_pin/block.sidecar",
    rules: Some("block_pin/tm1.rules"),
};
const METAL5_PIN: Block = Block {
    design: "block_pin",
    def: "block_pin/metal5_pin.def",
    sidecar: "block_pin/block.sidecar",
    rules: Some("block_pin/tm1.rules"),
};
const STACK_BLOCKED: Block = Block {
    design: "open_stack_blocked",
    def: "open_reasons/stack_blocked.def",
    sidecar: "open_reasons/stack_blocked.sidecar",
    rules: Some("open_reasons/tm1.rules"),
};
const DONT_TOUCH: Block = Block {
    design: "open_dont_touch",
    def: "open_reasons/dont_touch.def",
    sidecar: "open_reasons/dont_touch.sidecar",
    rules: Some("open_reasons/tm1.rules"),
};
const WINDOW: Block = Block {
    design: "keepout_window",
    def: "keepout_window/block.def",
    sidecar: "keepout_window/block.sidecar",
    rules: Some("keepout_window/keepout.rules"),
};

// -----------------------------------------------------------------------------
// Round checks
// -----------------------------------------------------------------------------

struct Round {
    report: Report,
    result: Changes,
    replayed: Changes,
}

/// Runs the round and insists that it wrote no group of its own.
fn complete(run: &Run) -> Round {
    let report = run.complete();
    let result = run.result_changes();
    let replayed = Changes::load(run.replay.as_ref().unwrap());
    let ids: Vec<&str> = replayed.groups.iter().map(|g| g.id.as_str()).collect();

    for line in report.groups() {
        assert!(ids.contains(&line.id.as_str()), "GROUP {} is not in the replayed list:\n{}", line.id, report.text);
    }
    for group in &result.groups {
        assert!(ids.contains(&group.id.as_str()), "group {} is not in the replayed list:\n{}", group.id, result.text);
    }
    let added: Vec<&str> = new_groups(&result, &replayed).iter().map(|g| g.id.as_str()).collect();
    assert!(added.is_empty(), "a withdraw-only round added groups {added:?}:\n{}", result.text);
    assert_open_reasons_of_withdrawal(&report);

    Round { report, result, replayed }
}

/// The listed reasons with withdraw_only added.
fn assert_open_reasons_of_withdrawal(report: &Report) {
    for spot in open_spots(report) {
        assert!(
            SPOT_REASONS.contains(&spot.reason.as_str()) || spot.reason == "withdraw_only",
            "open hot spot {} carries reason '{}'\n{}",
            spot.id,
            spot.reason,
            report.text
        );
    }
}

/// With an empty list nothing changes, so every figure after equals its start.
fn assert_figures_unchanged(name: &str, report: &Report) {
    for record in report.records.iter().filter(|r| r.key() == "NET") {
        assert!(
            (record.num(3) - record.num(4)).abs() <= 5e-4 && record.int(6) == record.int(7),
            "{name}: line {} changed with nothing replayed: {}",
            record.line,
            record.text()
        );
    }
}

fn drop_spots(report: &Report, net: &str) -> Vec<Spot> {
    report.spots().into_iter().filter(|s| s.net == net && s.kind == "drop").collect()
}

fn expect(faults: &mut Vec<String>, name: &str, spot: &Spot, reason: &str) {
    if (spot.state.as_str(), spot.reason.as_str()) != ("open", reason) {
        faults.push(format!("{name}: hot spot {} is {} {}, expected open {reason}", spot.id, spot.state, spot.reason));
    }
}

fn assert_no_faults(faults: &[String], reports: &[String]) {
    assert!(faults.is_empty(), "{}\n\n{}", faults.join("\n"), reports.join("\n"));
}

// =============================================================================
// Spots that a legal group would relieve
// =============================================================================

// A normal run fixes every spot of these blocks from a free track: both nets of
// strap_only, each of the forty rails from its own window, and the VSS spot of
// block_pin without its pin.
#[test]
fn spots_that_a_normal_run_fixes_are_open_for_withdraw_only() {
    let mut faults = Vec::new();
    let mut reports = Vec::new();
    for (name, block, net, count) in [
        ("wr_strap_only", &STRAP_ONLY, "VDD", None),
        ("wr_forty", &FORTY_RAILS, "VDD", Some(40)),
        ("wr_no_pin", &NO_PIN, "VSS", None),
    ] {
        let round = complete(&block.withdraw(name, None));
        let report = &round.report;
        assert!(round.result.groups.is_empty(), "{name}: nothing to keep, nothing to add:\n{}", round.result.text);
        assert!(report.groups().is_empty() && report.dropped().is_empty(), "{name}: no group to report:\n{}", report.text);
        assert_figures_unchanged(name, report);

        let spots = drop_spots(report, net);
        assert!(!spots.is_empty(), "{name}: the {net} drop hot spot must be reported:\n{}", report.text);
        if let Some(count) = count {
            assert_eq!(spots.len(), count, "{name}: every rail makes its own hot spot:\n{}", report.text);
        }
        let before = faults.len();
        for spot in report.spots() {
            expect(&mut faults, name, &spot, "withdraw_only");
        }
        if faults.len() > before {
            reports.push(report.text.clone());
        }
    }
    assert_no_faults(&faults, &reports);
}

// In both replays g1 (VDD strap) is dropped and g2 (VSS strap) kept. A normal
// replay of either list selects new VDD metal that fixes the block again, away
// from late_0 on planted.def and clear of the kept-out q_head on guard_keepout.
#[test]
fn spot_of_a_dropped_group_is_open_for_withdraw_only() {
    let mut faults = Vec::new();
    let mut reports = Vec::new();
    for (name, block, changes) in [
        ("wr_planted", &PLANTED, "replay/two_straps.changes"),
        ("wr_guard", &GUARD, "guard_keepout/two_groups.changes"),
    ] {
        let round = complete(&block.withdraw(name, Some(changes)));
        let report = &round.report;
        assert_dropped_with_reason(report, &round.result, round.replayed.group("g1"));
        assert_kept_unchanged(report, &round.result, round.replayed.group("g2"));
        assert_eq!(round.result.groups.len(), 1, "{name}: only g2 is left:\n{}", round.result.text);

        let before = faults.len();
        let vdd = drop_spots(report, "VDD");
        if vdd.is_empty() {
            faults.push(format!("{name}: no VDD drop hot spot reported"));
        }
        for spot in &vdd {
            expect(&mut faults, name, spot, "withdraw_only");
        }
        for spot in drop_spots(report, "VSS") {
            if spot.state != "fixed" {
                faults.push(format!("{name}: hot spot {} is {} {} with g2 kept", spot.id, spot.state, spot.reason));
            }
        }
        let vss = report.net("VSS", "full", "mV");
        if vss.worst_after > LIMIT_MV {
            faults.push(format!("{name}: VSS drops {} mV with g2 kept", vss.worst_after));
        }
        if faults.len() > before {
            reports.push(report.text.clone());
        }
    }
    assert_no_faults(&faults, &reports);
}

// A selecting run with MAX_GROUPS 1 leaves one spot open for iteration_limit.
// A withdraw-only round never selects, so the limit stops nothing.
#[test]
fn group_limit_does_not_make_a_withdrawal_an_iteration_limit() {
    let run = STRAP_ONLY.withdraw("wr_max_groups", None).rules("rules_records/max_groups_1.rules");
    let round = complete(&run);
    let report = &round.report;
    assert!(round.result.groups.is_empty(), "nothing to keep, nothing to add:\n{}", round.result.text);
    assert!(!drop_spots(report, "VDD").is_empty(), "the VDD drop hot spot must be reported:\n{}", report.text);

    let mut faults = Vec::new();
    for spot in report.spots() {
        expect(&mut faults, "wr_max_groups", &spot, "withdraw_only");
    }
    assert_no_faults(&faults, &[report.text.clone()]);
}

// =============================================================================
// Spots without a legal site
// =============================================================================

// Only VSS fails on these blocks, and a normal run leaves its spot open for
// the reason given, with the blocker in the detail where one is named.
#[test]
fn siteless_spot_keeps_its_layout_reason() {
    let mut faults = Vec::new();
    let mut reports = Vec::new();
    for (name, block, reason, blocker) in [
        ("wr_topmetal1_pin", &TOPMETAL1_PIN, "no_free_track", None),
        ("wr_metal5_pin", &METAL5_PIN, "stack_blocked", Some("in_frame@Metal5")),
        ("wr_stack_blocked", &STACK_BLOCKED, "stack_blocked", Some("q_tail@Metal3")),
        ("wr_dont_touch", &DONT_TOUCH, "dont_touch", None),
    ] {
        let round = complete(&block.withdraw(name, None));
        let report = &round.report;
        assert!(round.result.groups.is_empty(), "{name}: nothing to keep, nothing to add:\n{}", round.result.text);
        assert_figures_unchanged(name, report);

        let before = faults.len();
        let vss = drop_spots(report, "VSS");
        if vss.is_empty() {
            faults.push(format!("{name}: no VSS drop hot spot reported"));
        }
        for spot in &vss {
            expect(&mut faults, name, spot, reason);
            if let Some(blocker) = blocker {
                if !spot.detail.iter().any(|d| d == blocker) {
                    faults.push(format!("{name}: hot spot {} must list {blocker}, got {:?}", spot.id, spot.detail));
                }
            }
        }
        if faults.len() > before {
            reports.push(report.text.clone());
        }
    }
    assert_no_faults(&faults, &reports);
}

// Rails 0 to 15 and 17 to 32 cycle through no window, a dont-touch window and
// q_lane<k> on Metal3 at the stack site. Rail 16 has a free window.
const FIRST_RAIL_UM: f64 = 20.0;
const RAIL_PITCH_UM: f64 = 499.2;

fn rail_of(spot: &Spot) -> usize {
    let x = spot.rect.centre().0 as f64 / DBU;
    let k = ((x - FIRST_RAIL_UM) / RAIL_PITCH_UM).floor();
    assert!(k >= 0.0, "hot spot {} lies left of the first rail", spot.id);
    k as usize
}

fn blocked_rail_reason(k: usize) -> &'static str {
    let kinds = ["no_free_track", "dont_touch", "stack_blocked"];
    match k {
        0..=15 => kinds[k % 3],
        16 => "withdraw_only",
        _ => kinds[(k - 1) % 3],
    }
}

#[test]
fn blocked_rails_keep_their_reasons_beside_a_free_one() {
    let round = complete(&BLOCKED_RAILS.withdraw("wr_blocked", None));
    let report = &round.report;
    assert!(round.result.groups.is_empty(), "nothing to keep, nothing to add:\n{}", round.result.text);
    assert_figures_unchanged("wr_blocked", report);

    let spots = drop_spots(report, "VDD");
    assert_eq!(spots.len(), 33, "every rail makes its own hot spot:\n{}", report.text);
    let mut rails: Vec<usize> = spots.iter().map(rail_of).collect();
    rails.sort();
    rails.dedup();
    assert_eq!(rails, (0..33).collect::<Vec<_>>(), "one hot spot on each rail");

    let mut faults = Vec::new();
    for spot in &spots {
        let k = rail_of(spot);
        let reason = blocked_rail_reason(k);
        expect(&mut faults, &format!("rail {k}"), spot, reason);
        let blocker = format!("q_lane{k}@Metal3");
        if reason == "stack_blocked" && !spot.detail.contains(&blocker) {
            faults.push(format!("rail {k}: hot spot {} must list {blocker}, got {:?}", spot.id, spot.detail));
        }
    }
    assert_no_faults(&faults, &[report.text.clone()]);
}

// Only VDD fails, and its one TopMetal1 window has q_tail on Metal3 beside the
// stack site. With q_tail kept out the window's strap is dropped and no site
// is left outside the clearance.
#[test]
fn kept_out_site_is_open_for_timing_keepout() {
    let round = complete(&WINDOW.withdraw("wr_window", Some("keepout_window/window.changes")));
    let report = &round.report;
    assert_dropped_with_reason(report, &round.result, round.replayed.group("g1"));
    assert!(round.result.groups.is_empty(), "g1 was the only group:\n{}", round.result.text);

    let spots = drop_spots(report, "VDD");
    assert!(!spots.is_empty(), "the VDD drop hot spot must be reported:\n{}", report.text);
    let mut faults = Vec::new();
    for spot in &spots {
        expect(&mut faults, "wr_window", spot, "timing_keepout");
        if !spot.detail.iter().any(|d| d.split('@').next() == Some("q_tail")) {
            faults.push(format!("hot spot {} must name q_tail, got {:?}", spot.id, spot.detail));
        }
    }
    assert_no_faults(&faults, &[report.text.clone()]);
}
