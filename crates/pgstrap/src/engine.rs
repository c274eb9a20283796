// =============================================================================
// engine.rs — check and fix runs
// =============================================================================

use std::sync::OnceLock;
use std::time::{Duration, Instant};

use rayon::prelude::*;

use crate::check::{NetState, Summary};
use crate::design::{Design, Inputs};
use crate::error::Result;
use crate::grid::{Extra, NetGraph};
use crate::report::{write_outputs, Report};
use crate::spots::{strap_pitch, SpotBook};

pub struct Options {
    pub inputs: Inputs,
    pub report: String,
    pub changes: Option<String>,
    pub replay: Option<String>,
    pub withdraw_only: bool,
    /// selection with no timing clearance and no kept-out net, which tells the hot spots that no
    /// legal site can relieve
    pub without_timing: bool,
}

// Time limit of the selection, counted from when the option was read
static DEADLINE: OnceLock<Instant> = OnceLock::new();

pub fn set_time_limit(seconds: f64) {
    let _ = DEADLINE.set(Instant::now() + Duration::from_secs_f64(seconds));
}

/// Whether the run has reached its --time-limit; the selection then keeps what it has.
pub fn out_of_time() -> bool {
    DEADLINE.get().is_some_and(|deadline| Instant::now() >= *deadline)
}

pub fn drop_limit(design: &Design) -> f64 {
    let vdd = design
        .sidecar
        .supplies
        .iter()
        .filter(|s| !s.ground)
        .map(|s| s.volts)
        .fold(0.0, f64::max);
    design.drop_limit_pct / 100.0 * vdd
}

/// Builds and solves the graph of every supply net with the given added metal.
pub fn solve_all(design: &Design, extras: &[Extra]) -> Result<Vec<NetState>> {
    let limit = drop_limit(design);
    let nets = design.supply_nets();
    nets.par_iter()
        .zip(extras.par_iter())
        .map(|((net, _, _, _), extra)| {
            let graph = NetGraph::build(design, *net, extra, extra.wires.is_empty() && extra.vias.is_empty())?;
            NetState::new(&design.tech, graph, limit)
        })
        .collect()
}

pub fn summaries(states: &[NetState], modes: usize) -> Vec<Vec<Summary>> {
    states.iter().map(|s| (0..modes).map(|m| s.summary(m)).collect()).collect()
}

pub fn run_check(options: &Options) -> Result<()> {
    let start = Instant::now();
    let mut design = Design::load(&options.inputs)?;
    let nets = design.supply_nets();
    let extras = vec![Extra::default(); nets.len()];
    let t = Instant::now();
    let states = solve_all(&design, &extras)?;
    design.times.push(("build_and_solve".into(), t.elapsed().as_secs_f64()));

    let pitch: Vec<i64> = states.iter().map(|s| strap_pitch(s, design.tech.to_dbu(75.6))).collect();
    if std::env::var_os("PGSTRAP_TRACE").is_some() {
        trace(&design, &states);
    }
    let mut book = SpotBook::new();
    let open = book.update(&states, &design.modes, &pitch);
    for i in open {
        book.spots[i].reason = "-".into();
    }
    let sums = summaries(&states, design.modes.len());
    design.times.push(("total".into(), start.elapsed().as_secs_f64()));

    let report = build_report(&design, &states, &sums, &sums, &book, Vec::new(), Vec::new());
    // a check run searches for no edits, so its open spots carry no reason ("-")
    write_outputs(&[(options.report.clone(), report.render())])
}

/// Prints the graph sizes and the worst nodes and branches of each net to stderr.
pub fn trace(design: &Design, states: &[NetState]) {
    let tech = &design.tech;
    for s in states {
        let g = &s.graph;
        eprintln!("net {}: {} nodes, {} edges, {} conductors, {} feed nodes", g.name, g.nodes.len(), g.edges.len(), g.conductors.len(), g.fixed.iter().filter(|f| **f).count());
        let mut edges: Vec<(f64, usize)> = (0..g.edges.len()).map(|k| (s.current(0, k).abs() / s.limits[k], k)).collect();
        edges.sort_by(|a, b| b.0.partial_cmp(&a.0).unwrap());
        for (ratio, k) in edges.iter().take(5) {
            let e = &g.edges[*k];
            let (a, b) = (g.nodes[e.a as usize], g.nodes[e.b as usize]);
            eprintln!(
                "  edge {:?} {:.3} mA ratio {:.2} from {} ({:.2} {:.2}) to {} ({:.2} {:.2})",
                e.kind,
                s.current(0, *k).abs() * 1e3,
                ratio,
                tech.layers[a.layer].name,
                tech.um(a.x),
                tech.um(a.y),
                tech.layers[b.layer].name,
                tech.um(b.x),
                tech.um(b.y)
            );
        }
        let total: f64 = g.loads[0].iter().sum();
        eprintln!("  load {:.3} mA in mode {}", total * 1e3, design.modes[0]);

        // worst loaded node of each mode, with an instance drawing there
        for (m, mode) in design.modes.iter().enumerate() {
            let worst = g
                .instance_nodes
                .iter()
                .flat_map(|(ci, nodes)| nodes.iter().map(move |n| (*ci, *n)))
                .max_by(|a, b| s.drops[m][a.1 as usize].partial_cmp(&s.drops[m][b.1 as usize]).unwrap());
            if let Some((ci, n)) = worst {
                let node = g.nodes[n as usize];
                eprintln!(
                    "  worst loaded node in mode {}: {:.3} mV at {} ({:.3} {:.3}), instance {}",
                    mode,
                    s.drops[m][n as usize] * 1e3,
                    tech.layers[node.layer].name,
                    tech.um(node.x),
                    tech.um(node.y),
                    design.def.components[ci as usize].name
                );
            }
        }
    }
}

pub fn build_report(
    design: &Design,
    states: &[NetState],
    before: &[Vec<Summary>],
    after: &[Vec<Summary>],
    book: &SpotBook,
    groups: Vec<crate::report::GroupLine>,
    dropped: Vec<(String, String)>,
) -> Report {
    let mut nets = Vec::new();
    for (ni, s) in states.iter().enumerate() {
        for (m, mode) in design.modes.iter().enumerate() {
            nets.push((s.graph.name.clone(), mode.clone(), before[ni][m], after[ni][m]));
        }
    }
    let spot_names = book
        .spots
        .iter()
        .map(|s| (states[s.net].graph.name.clone(), design.modes[s.mode].clone()))
        .collect();
    Report {
        dbu: design.def.dbu,
        design: design.def.design.clone(),
        drop_limit: drop_limit(design),
        nets,
        spots: book.spots.clone(),
        spot_names,
        groups,
        dropped,
        times: design.times.clone(),
    }
}

#[cfg(test)]
mod tests {
    use super::*;

    const TECH: &str = "
UNITS DATABASE MICRONS 1000 ; END UNITS
LAYER Metal1
  TYPE ROUTING ; DIRECTION HORIZONTAL ; PITCH 0.42 ; WIDTH 0.16 ;
  RESISTANCE RPERSQ 0.135 ; DCCURRENTDENSITY AVERAGE 1 ;
END Metal1
SITE CoreSite SIZE 0.48 BY 3.78 ; END CoreSite
MACRO tap
  CLASS CORE ; SIZE 0.48 BY 3.78 ;
  PIN VDD USE POWER ; PORT LAYER Metal1 ; RECT 0 3.56 0.48 4.0 ; END END VDD
END tap
END LIBRARY
";

    fn write(dir: &std::path::Path, name: &str, text: &str) -> String {
        let path = dir.join(name);
        std::fs::write(&path, text).unwrap();
        path.to_str().unwrap().to_string()
    }

    /// A rail fed at both ends with a uniform load drops q r L^2 / 8 at its middle.
    #[test]
    fn rail_fed_at_both_ends() {
        let dir = std::env::temp_dir().join(format!("pgstrap_rail_{}", std::process::id()));
        std::fs::create_dir_all(&dir).unwrap();
        let mut def = String::from("VERSION 5.8 ;\nDESIGN rail ;\nUNITS DISTANCE MICRONS 1000 ;\nDIEAREA ( 0 0 ) ( 100000 10000 ) ;\n");
        def.push_str("COMPONENTS 100 ;\n");
        for i in 0..100 {
            def.push_str(&format!("- c{i} tap + PLACED ( {} 0 ) N ;\n", i * 1000 + 260));
        }
        def.push_str("END COMPONENTS\nSPECIALNETS 1 ;\n- VDD ( * VDD ) + USE POWER\n");
        def.push_str("  + ROUTED Metal1 440 + SHAPE FOLLOWPIN ( 0 3780 ) ( 100000 3780 ) ;\nEND SPECIALNETS\nEND DESIGN\n");
        let mut sidecar = String::from("PGSTRAP_SIDECAR 1\nUNITS 1000\nDESIGN rail\nSUPPLY VDD POWER 1.2\n");
        sidecar.push_str("FEED VDD Metal1 0 3560 1 4000\nFEED VDD Metal1 99999 3560 100000 4000\nMODE full\n");
        for i in 0..100 {
            sidecar.push_str(&format!("CURRENT c{i} full 1e-4\n"));
        }
        let inputs = Inputs {
            lef: vec![write(&dir, "t.lef", TECH)],
            def: write(&dir, "t.def", &def),
            sidecar: vec![write(&dir, "t.sidecar", &sidecar)],
            liberty: Vec::new(),
            rules: None,
            drop_limit_pct: None,
        };
        let design = Design::load(&inputs).unwrap();
        let states = solve_all(&design, &[Extra::default()]).unwrap();
        let worst = states[0].summary(0).worst_drop;
        let expected = 1e-4 * (0.135 / 0.44) * 100.0 * 100.0 / 8.0;
        assert!((worst - expected).abs() / expected < 0.02, "worst {worst} expected {expected}");

        // the end segments carry half the load, 5 mA, against 0.44 mA for a 0.44 um rail
        let ratio = states[0].summary(0).worst_ratio;
        assert!((ratio - 4.95e-3 / 0.44e-3).abs() < 0.2, "ratio {ratio}");
        std::fs::remove_dir_all(&dir).ok();
    }

    const MACRO_TECH: &str = "
UNITS DATABASE MICRONS 1000 ; END UNITS
LAYER Metal4
  TYPE ROUTING ; DIRECTION VERTICAL ; PITCH 0.48 ; WIDTH 0.2 ;
  RESISTANCE RPERSQ 0.103 ; DCCURRENTDENSITY AVERAGE 2 ;
END Metal4
LAYER Via4
  TYPE CUT ; WIDTH 0.19 ; SPACING 0.22 ; RESISTANCE 20 ; DCCURRENTDENSITY AVERAGE 0.4 ;
END Via4
LAYER Metal5
  TYPE ROUTING ; DIRECTION HORIZONTAL ; PITCH 0.42 ; WIDTH 0.2 ;
  RESISTANCE RPERSQ 0.103 ; DCCURRENTDENSITY AVERAGE 2 ;
END Metal5
MACRO ram
  CLASS BLOCK ; SIZE 20 BY 20 ;
  PIN VDD! USE POWER ; PORT LAYER Metal4 ; RECT 0 0 1 20 ; END END VDD!
  PIN VDDARRAY! USE POWER ; PORT LAYER Metal4 ; RECT 5 0 9 20 ; END END VDDARRAY!
END ram
END LIBRARY
";

    /// The Liberty puts a macro's current on VDD! only, though VDDARRAY! holds most of the pin area.
    #[test]
    fn macro_current_follows_related_power_pin() {
        let dir = std::env::temp_dir().join(format!("pgstrap_macro_{}", std::process::id()));
        std::fs::create_dir_all(&dir).unwrap();
        let def = "VERSION 5.8 ;\nDESIGN m ;\nUNITS DISTANCE MICRONS 1000 ;\nDIEAREA ( 0 0 ) ( 100000 100000 ) ;
VIAS 1 ;
- v45 + RECT Metal4 ( -300 -300 ) ( 300 300 ) + RECT Via4 ( -95 -95 ) ( 95 95 ) + RECT Metal5 ( -300 -300 ) ( 300 300 ) ;
END VIAS
COMPONENTS 1 ;\n- u_ram ram + FIXED ( 10000 10000 ) N ;\nEND COMPONENTS
SPECIALNETS 1 ;
- VDD ( * VDD! ) ( * VDDARRAY! ) + USE POWER
  + ROUTED Metal5 2000 + SHAPE STRIPE ( 0 20000 ) ( 100000 20000 )
  NEW Metal5 0 + SHAPE STRIPE ( 10500 20000 ) v45
  NEW Metal5 0 + SHAPE STRIPE ( 17000 20000 ) v45 ;
END SPECIALNETS
END DESIGN
";
        let liberty = "library (l) { cell (ram) { pg_pin (VDD) { } pg_pin (VDDARRAY) { } pin (A) { related_power_pin : VDD ; } } }";
        let sidecar = "PGSTRAP_SIDECAR 1\nUNITS 1000\nDESIGN m\nSUPPLY VDD POWER 1.2\nFEED VDD Metal5 99000 19000 100000 21000\nMODE full\nCURRENT u_ram full 1e-3\n";
        let inputs = Inputs {
            lef: vec![write(&dir, "t.lef", MACRO_TECH)],
            def: write(&dir, "t.def", def),
            sidecar: vec![write(&dir, "t.sidecar", sidecar)],
            liberty: vec![write(&dir, "t.lib", liberty)],
            rules: None,
            drop_limit_pct: None,
        };
        let design = Design::load(&inputs).unwrap();
        let states = solve_all(&design, &[Extra::default()]).unwrap();
        let graph = &states[0].graph;
        let mut by_pin = [0.0f64; 2];
        for c in &graph.conductors {
            if let crate::grid::Source::MacroPin { pin, .. } = c.source {
                let nodes: std::collections::BTreeSet<u32> = c.points.iter().map(|p| p.1).collect();
                by_pin[pin as usize] += nodes.iter().map(|n| graph.loads[0][*n as usize]).sum::<f64>();
            }
        }
        assert!((by_pin[0] - 1e-3).abs() < 1e-9, "VDD! carries {}", by_pin[0]);
        assert!(by_pin[1].abs() < 1e-12, "VDDARRAY! carries {}", by_pin[1]);

        // without the Liberty the split is ambiguous and the run must stop
        let inputs = Inputs { liberty: Vec::new(), ..inputs };
        let design = Design::load(&inputs).unwrap();
        assert!(solve_all(&design, &[Extra::default()]).is_err());
        std::fs::remove_dir_all(&dir).ok();
    }

    const STRAP_TECH: &str = "
UNITS DATABASE MICRONS 1000 ; END UNITS
LAYER Metal1
  TYPE ROUTING ; DIRECTION HORIZONTAL ; PITCH 0.42 ; WIDTH 0.16 ;
  RESISTANCE RPERSQ 0.135 ; DCCURRENTDENSITY AVERAGE 1 ;
END Metal1
LAYER Via1
  TYPE CUT ; WIDTH 0.19 ; SPACING 0.22 ; RESISTANCE 20 ; DCCURRENTDENSITY AVERAGE 0.4 ;
  ENCLOSURE BELOW 0.01 0.05 ; ENCLOSURE ABOVE 0.005 0.05 ;
END Via1
LAYER Metal2
  TYPE ROUTING ; DIRECTION VERTICAL ; PITCH 0.48 ; WIDTH 0.2 ;
  RESISTANCE RPERSQ 0.103 ; DCCURRENTDENSITY AVERAGE 2 ;
END Metal2
SITE CoreSite SIZE 0.48 BY 3.78 ; END CoreSite
MACRO tap
  CLASS CORE ; SIZE 0.48 BY 3.78 ;
  PIN VDD USE POWER ; PORT LAYER Metal1 ; RECT 0 3.56 0.48 4.0 ; END END VDD
END tap
END LIBRARY
";

    /// The low-rank trial of a group gives the drops of a full rebuild with the group's metal.
    #[test]
    fn trial_matches_rebuild() {
        use crate::group::{Group, GroupKind, ViaSpec};
        use crate::model::Model;

        let dir = std::env::temp_dir().join(format!("pgstrap_trial_{}", std::process::id()));
        std::fs::create_dir_all(&dir).unwrap();
        let mut def = String::from("VERSION 5.8 ;\nDESIGN t ;\nUNITS DISTANCE MICRONS 1000 ;\nDIEAREA ( 0 0 ) ( 100000 30000 ) ;\n");
        def.push_str("COMPONENTS 100 ;\n");
        for i in 0..100 {
            def.push_str(&format!("- c{i} tap + PLACED ( {} 0 ) N ;\n", i * 1000 + 260));
        }
        def.push_str("END COMPONENTS\nSPECIALNETS 1 ;\n- VDD ( * VDD ) + USE POWER\n");
        def.push_str("  + ROUTED Metal1 440 + SHAPE FOLLOWPIN ( 0 3780 ) ( 100000 3780 )\n");
        def.push_str("  NEW Metal2 2000 + SHAPE STRIPE ( 50000 10000 ) ( 50000 20000 ) ;\nEND SPECIALNETS\nEND DESIGN\n");
        let mut sidecar = String::from("PGSTRAP_SIDECAR 1\nUNITS 1000\nDESIGN t\nSUPPLY VDD POWER 1.2\n");
        sidecar.push_str("FEED VDD Metal1 0 3560 1 4000\nFEED VDD Metal1 99999 3560 100000 4000\nFEED VDD Metal2 49000 19900 51000 20000\n");
        sidecar.push_str("MODE full\nMODE half\n");
        for i in 0..100 {
            sidecar.push_str(&format!("CURRENT c{i} full 1e-4\nCURRENT c{i} half 5e-5\n"));
        }
        let inputs = Inputs {
            lef: vec![write(&dir, "t.lef", STRAP_TECH)],
            def: write(&dir, "t.def", &def),
            sidecar: vec![write(&dir, "t.sidecar", &sidecar)],
            liberty: Vec::new(),
            rules: None,
            drop_limit_pct: None,
        };
        let design = Design::load(&inputs).unwrap();
        let states = solve_all(&design, &[Extra::default()]).unwrap();
        let via1 = design.tech.layer_id("Via1").unwrap();
        let metal2 = design.tech.layer_id("Metal2").unwrap();
        let via = ViaSpec {
            cut_layer: via1,
            cut_w: 190,
            cut_h: 190,
            rows: 1,
            cols: 2,
            x: 50000,
            y: 3780,
            space_x: 290,
            space_y: 290,
            bottom_enclosure: (50, 10),
            top_enclosure: (50, 5),
        };
        let group = Group {
            id: 1,
            kind: GroupKind::Stack,
            net: 0,
            spot: "VDD.full.1".into(),
            wires: vec![(metal2, crate::geom::Rect::new(49000, 3600, 51000, 10100))],
            vias: vec![via],
            gain: 0.0,
            cost: 0.0,
        };
        let model = Model::build(&design, &states[0], &group).unwrap();
        let (trial, _) = model.trial(&states[0]).unwrap();

        let mut extra = Extra::default();
        extra.wires.push((metal2, group.wires[0].1, 1));
        extra.vias.push((group.vias[0].instance(), 1));
        let rebuilt = solve_all(&design, &[extra]).unwrap();
        for mode in 0..2 {
            let before = states[0].summary(mode).worst_drop;
            let after = rebuilt[0].summary(mode).worst_drop;
            let predicted = trial[mode].iter().cloned().fold(0.0, f64::max);
            assert!(after < 0.7 * before, "the stack must help: {before} -> {after}");
            assert!((predicted - after).abs() < 0.01 * after, "mode {mode}: trial {predicted}, rebuild {after}");
        }
        // the conjugate-gradient path of a group with many joined nodes gives the same drops
        let (iterative, _) = model.trial_with(&states[0], 0).unwrap();
        for mode in 0..2 {
            for (a, b) in trial[mode].iter().zip(iterative[mode].iter()) {
                assert!((a - b).abs() <= 1e-9 + 1e-6 * a.abs(), "mode {mode}: direct {a}, iterative {b}");
            }
        }
        std::fs::remove_dir_all(&dir).ok();
    }
}
