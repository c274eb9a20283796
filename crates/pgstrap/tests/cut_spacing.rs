// =============================================================================
// cut_spacing.rs — cut spacing between the vias of one group
// =============================================================================

mod common;
use common::*;

const LIMIT_MV: f64 = 60.0;

// One row, only VSS fails (0.6 um rail, about 74 mV), and TopMetal1 is open
// only at one track, 26 tracks off the middle. Across that track a 2.2 um VSS
// piece on TopMetal2 (y 13.0 to 15.2 um) overlaps the top of the ring's inner
// bar (y 9 to 14 um), so TopVia2 arrays centred on both would put cuts
// 0.72 um apart.
fn window_x() -> i64 {
    dbu(track_x(middle_track(3030.0) + 26))
}

fn cut_spacing_of(cut: &str) -> f64 {
    let lef = read(&case("tech/sg13g2_subset.lef"));
    let mut lines = lef.lines().skip_while(|l| l.trim() != format!("LAYER {cut}"));
    let spacing = lines
        .find_map(|l| l.trim().strip_prefix("SPACING").map(|rest| rest.trim().trim_end_matches(';').trim().to_string()))
        .unwrap_or_else(|| panic!("no SPACING for {cut} in the technology LEF"));
    spacing.parse::<f64>().unwrap() * DBU
}

// Cut pitch is the cut size plus the record's space fields.
fn cuts(via: &Via) -> Vec<Rect> {
    let array = via.cut_box();
    let mut out = Vec::new();
    for row in 0..via.rows {
        for col in 0..via.cols {
            let x0 = array.x0 + col * (via.cut_w + via.space_x);
            let y0 = array.y0 + row * (via.cut_h + via.space_y);
            out.push(Rect::new(x0, y0, x0 + via.cut_w, y0 + via.cut_h));
        }
    }
    out
}

fn assert_cuts_spaced(changes: &Changes, cut: &str) {
    let need = cut_spacing_of(cut);
    for group in &changes.groups {
        let placed: Vec<(usize, Rect)> = group
            .vias
            .iter()
            .enumerate()
            .filter(|(_, v)| v.cut == cut)
            .flat_map(|(index, v)| cuts(v).into_iter().map(move |c| (index, c)))
            .collect();
        for (i, (first_via, first)) in placed.iter().enumerate() {
            for (second_via, second) in &placed[i + 1..] {
                let gap = first.gap(second);
                assert!(
                    !first.overlaps(second) && gap >= need,
                    "group {}: {cut} cuts {first:?} (via {first_via}) and {second:?} (via {second_via}) lie {:.3} um apart, \
                     under the cut spacing of {:.3} um\n{}",
                    group.id,
                    gap / DBU,
                    need / DBU,
                    changes.text
                );
            }
        }
    }
}

#[test]
fn joints_of_one_strap_keep_the_cut_spacing() {
    let run = Run::fix(&scratch("cut_spacing_piece"), "cut_spacing/piece.def", &["cut_spacing/block.sidecar"])
        .rules("cut_spacing/tm1.rules");
    let report = run.complete();
    let changes = run.result_changes();

    for cut in ["TopVia2", "TopVia1"] {
        assert_cuts_spaced(&changes, cut);
    }

    // spot fixed from the window
    let drop = report.net("VSS", "full", "mV");
    assert!(drop.worst_before > LIMIT_MV, "VSS start must fail, reported {}", drop.worst_before);
    assert!(drop.worst_after <= LIMIT_MV, "VSS must meet the limit after fix, reported {}", drop.worst_after);
    let spots: Vec<Spot> = report.spots().into_iter().filter(|s| s.net == "VSS" && s.kind == "drop").collect();
    assert!(!spots.is_empty(), "the VSS drop hot spot must be reported:\n{}", report.text);
    for spot in &spots {
        assert_eq!(spot.state, "fixed", "hot spot {} left open:\n{}", spot.id, report.text);
    }

    // strap on the window track, joined to both bars
    let x = window_x();
    let straps: Vec<&Group> = changes
        .groups
        .iter()
        .filter(|g| g.wires.iter().any(|w| w.net == "VSS" && w.layer == "TopMetal1" && w.rect.x0 < x && x < w.rect.x1))
        .collect();
    assert!(!straps.is_empty(), "no VSS strap on the window track:\n{}", changes.text);
    for (bar_lo, bar_hi) in [(9.0, 14.0), (46.0, 51.0)] {
        let bar = Rect::um(0.0, bar_lo, 3030.0, bar_hi);
        let joined = straps.iter().flat_map(|g| g.vias.iter()).any(|v| {
            let box_ = v.cut_box();
            v.cut == "TopVia2" && box_.x0 < x && x < box_.x1 && bar.contains(box_.x0, box_.y0) && bar.contains(box_.x1, box_.y1)
        });
        assert!(joined, "no TopVia2 from the strap into the VSS bar at y {bar_lo} to {bar_hi} um:\n{}", changes.text);
    }
}
