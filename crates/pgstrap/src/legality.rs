// =============================================================================
// legality.rs — spacing, blockage and keep-out checks of new shapes
// =============================================================================

use crate::design::Design;
use crate::geom::{Rect, Transform};
use crate::lef::PinUse;
use crate::index::BinIndex;
use crate::layout::{Kind, Layout, NO_NET};

// variants in name order, so the derived order is that of their printed form
#[derive(Debug, Clone, PartialEq, Eq, PartialOrd, Ord, Hash)]
pub enum Block {
    Blockage(String),
    DontTouch,
    /// too close to a shape of a signal or supply net: net, layer
    Net(String, String),
    Obstruction(String),
    OutsideDie,
    Timing(String, String),
}

/// A fault found by a check, by net and layer number, printed once at the end.
#[derive(Clone, Copy, PartialEq, Eq, PartialOrd, Ord)]
enum Hit {
    Blockage(usize),
    DontTouch,
    Net(u32, usize),
    Obstruction(usize),
    Timing(u32, usize),
}

/// Shapes of some nets, with their index: layer, rectangle, net.
#[derive(Clone)]
struct NetShapes {
    shapes: Vec<(usize, Rect, u32)>,
    index: BinIndex,
}

impl NetShapes {
    fn new(design: &Design, layers: &[usize], nets: &[bool]) -> NetShapes {
        let tech = &design.tech;
        let layout = &design.layout;
        let mut shapes = Vec::new();
        for &layer in layers {
            let owned = layout.shapes[layer].iter().filter(|s| nets.get(s.net as usize).copied().unwrap_or(false));
            shapes.extend(owned.map(|s| (layer, s.rect, s.net)));
        }
        let area = layout.area.expand(tech.to_dbu(50.0));
        let size = match shapes.is_empty() {
            true => area.width().max(area.height()),
            false => layers.iter().map(|l| tech.layers[*l].pitch * 12).max().unwrap_or(0).max(tech.to_dbu(4.0)),
        };
        let mut index = BinIndex::new(area, size);
        for (k, (_, rect, _)) in shapes.iter().enumerate() {
            index.insert(k as u32, rect);
        }
        NetShapes { shapes, index }
    }

    fn from_shapes(design: &Design, shapes: Vec<(usize, Rect, u32)>) -> NetShapes {
        let area = design.layout.area.expand(design.tech.to_dbu(50.0));
        let mut index = BinIndex::new(area, design.tech.to_dbu(20.0));
        for (k, (_, rect, _)) in shapes.iter().enumerate() {
            index.insert(k as u32, rect);
        }
        NetShapes { shapes, index }
    }

    fn query(&self, q: &Rect, mut f: impl FnMut(usize, &Rect, u32)) {
        if self.shapes.is_empty() {
            return;
        }
        self.index.query(q, |k| self.shapes[k as usize].1, |k| {
            let (layer, rect, net) = &self.shapes[k as usize];
            f(*layer, rect, *net)
        });
    }
}

/// New metal no longer than this in either direction is taken as a via pad
pub const PAD_SIZE_UM: f64 = 5.0;

/// Outlines of the placed cells that have a signal pin on a net on each layer or
/// on the layer below it, as the detailed placer reserves them.
fn cell_access(design: &Design) -> NetShapes {
    let tech = &design.tech;
    let routing: Vec<usize> = (0..tech.layers.len()).filter(|l| tech.layers[*l].routing).collect();
    let mut shapes = Vec::new();
    for (ci, c) in design.def.components.iter().enumerate().filter(|(_, c)| c.placed) {
        let Some(m) = tech.lef.macros.get(&c.master) else { continue };
        if m.is_block() {
            continue;
        }

        // only pins on a net count, as the placer builds its pins from the nets
        let mut used: Vec<usize> = Vec::new();
        let connected = |name: &str| design.layout.pin_net(ci as u32, name).is_some_and(|n| n != NO_NET);
        for pin in m.pins.iter().filter(|p| !matches!(p.usage, PinUse::Power | PinUse::Ground) && connected(&p.name)) {
            for g in pin.ports.iter().flatten() {
                let Some(level) = tech.layer_id(&g.layer).and_then(|l| routing.iter().position(|r| *r == l)) else { continue };
                if level < 3 {
                    used.push(routing[level]);
                    if let Some(above) = routing.get(level + 1) {
                        used.push(*above);
                    }
                }
            }
        }
        used.sort();
        used.dedup();
        let t = Transform { x: c.x, y: c.y, w: tech.to_dbu(m.width), h: tech.to_dbu(m.height), orient: c.orient };
        let outline = t.rect(&Rect::new(0, 0, t.w, t.h));
        shapes.extend(used.into_iter().map(|layer| (layer, outline, NO_NET)));
    }
    NetShapes::from_shapes(design, shapes)
}

pub struct Checker {
    /// cell outlines whose pin access a new shape on the layer would block
    access: NetShapes,
    pub keepouts: Vec<Rect>,
    /// supply pins of the block by layer, which no new wire may overlap
    pub pins: Vec<(usize, Rect)>,
    /// by net: clearance on its own layers and the routing layers directly above and below
    critical: Vec<bool>,
    /// by net: critical for its slack alone, not as a clock or kept-out net
    slow_only: Vec<bool>,
    /// by routing layer: shapes of the critical nets
    critical_shapes: Vec<NetShapes>,
    /// routing shapes of the nets whose clearance holds on every layer in plan view
    plan_shapes: NetShapes,
    pub clearance_tracks: f64,
    pub die: Rect,
}

impl Checker {
    pub fn new(design: &Design) -> Checker {
        let tech = &design.tech;
        let layout = &design.layout;
        let mut keepouts: Vec<Rect> = design.sidecar.dont_touch.iter().map(|d| d.rect).collect();
        for k in &design.rules.keepouts {
            keepouts.push(Rect::new(tech.to_dbu(k.rect[0]), tech.to_dbu(k.rect[1]), tech.to_dbu(k.rect[2]), tech.to_dbu(k.rect[3])));
        }
        let id = |net: &str| layout.net_ids.get(net).map(|i| *i as usize);
        let mut critical = vec![false; layout.nets.len()];
        let mut plan_view = vec![false; layout.nets.len()];

        // clock nets, by the export and by the DEF's wiring
        let clocks = design.sidecar.clock_nets.keys().map(|n| n.as_str());
        for net in clocks.chain(design.def.nets.iter().filter(|n| n.usage == "CLOCK").map(|n| n.name.as_str())) {
            if let Some(i) = id(net) {
                critical[i] = true;
            }
        }

        // slack below the threshold
        let mut slow = vec![false; layout.nets.len()];
        for net in design.sidecar.slacks.keys() {
            let (Some(worst), Some(i)) = (design.sidecar.worst_slack(net), id(net)) else { continue };
            slow[i] = worst < design.rules.slack_threshold_ns;
        }
        let mut slow_only: Vec<bool> = slow.iter().zip(&critical).map(|(s, c)| *s && !*c).collect();
        for (c, s) in critical.iter_mut().zip(&slow) {
            *c |= *s;
        }

        // nets kept out by the timing guard
        for (net, _) in &design.rules.keepout_nets {
            if let Some(i) = id(net) {
                critical[i] = true;
                slow_only[i] = false;
                plan_view[i] = true;
            }
        }
        for (c, p) in critical.iter_mut().zip(&plan_view) {
            *c |= *p;
        }

        let routing: Vec<usize> = (0..tech.layers.len()).filter(|l| tech.layers[*l].routing).collect();
        let critical_shapes = (0..tech.layers.len())
            .map(|l| {
                let layers: Vec<usize> = routing.iter().copied().filter(|r| *r == l).collect();
                NetShapes::new(design, &layers, &critical)
            })
            .collect();
        let pins = design.sidecar.feeds.iter().filter_map(|f| tech.layer_id(&f.layer).map(|l| (l, f.rect))).collect();
        Checker {
            access: cell_access(design),
            keepouts,
            pins,
            critical,
            slow_only,
            critical_shapes,
            plan_shapes: NetShapes::new(design, &routing, &plan_view),
            clearance_tracks: design.rules.clock_clearance_tracks,
            die: design.def.die,
        }
    }

    /// The same checks without any timing clearance, to tell which hot spots the clearances close.
    pub fn without_timing(&self, design: &Design) -> Checker {
        Checker {
            access: self.access.clone(),
            keepouts: self.keepouts.clone(),
            pins: self.pins.clone(),
            critical: Vec::new(),
            slow_only: Vec::new(),
            critical_shapes: (0..design.tech.layers.len()).map(|_| NetShapes::new(design, &[], &[])).collect(),
            plan_shapes: NetShapes::new(design, &[], &[]),
            clearance_tracks: self.clearance_tracks,
            die: self.die,
        }
    }

    /// Whether any net gets a timing clearance.
    pub fn has_timing_nets(&self) -> bool {
        self.critical.iter().any(|c| *c)
    }

    fn is_critical(&self, net: u32) -> bool {
        self.critical.get(net as usize).copied().unwrap_or(false)
    }

    fn clearance(&self, design: &Design, layer: usize) -> i64 {
        let l = &design.tech.layers[layer];
        let pitch = if l.routing { l.pitch } else { l.cut_width + l.cut_spacing };
        (self.clearance_tracks * pitch as f64).round() as i64
    }

    /// Checks one new metal rectangle on `layer` for net `net`, returning every reason it is illegal.
    pub fn metal(&self, design: &Design, layout: &Layout, layer: usize, rect: &Rect, net: u32) -> Vec<Block> {
        self.check_metal(design, layout, layer, rect, net, true)
    }

    /// The checks of a via's enclosure, which the placement check does not read as a wire.
    pub fn enclosure(&self, design: &Design, layout: &Layout, layer: usize, rect: &Rect, net: u32) -> Vec<Block> {
        self.check_metal(design, layout, layer, rect, net, false)
    }

    fn check_metal(&self, design: &Design, layout: &Layout, layer: usize, rect: &Rect, net: u32, wire: bool) -> Vec<Block> {
        let tech = &design.tech;
        if !self.die.contains(rect) {
            return vec![Block::OutsideDie];
        }
        let mut hits = Vec::new();
        if self.keepouts.iter().any(|k| k.overlaps(rect)) {
            hits.push(Hit::DontTouch);
        }

        // pin access of the cells below, which the placement check holds
        self.access.query(rect, |on, outline, _| {
            if wire && on == layer && outline.overlaps(rect) {
                hits.push(Hit::Blockage(layer));
            }
        });
        let clearance = self.clearance(design, layer);
        let reach = tech.max_spacing(layer) + clearance + 1;

        // A via pad adds too little capacitance to slow a signal net, so only
        // clock and kept-out nets keep their clearance from it.
        let pad = rect.max_side() <= tech.to_dbu(PAD_SIZE_UM);

        // A wire over a supply pin moves signoff's source onto new metal, so
        // only via pads may land on a pin.
        if !pad && self.pins.iter().any(|(on, pin)| *on == layer && pin.overlaps(rect)) {
            hits.push(Hit::DontTouch);
        }
        let cleared = |owner: u32| self.is_critical(owner) && !(pad && self.slow_only.get(owner as usize).copied().unwrap_or(false));
        let width = rect.min_side();
        let q = rect.expand(reach);
        let mut covered = false;
        let mut notch = false;
        layout.query(layer, &q, |s| {
            let gap = rect.gap(&s.rect);
            match s.kind {
                Kind::Blockage => {
                    if rect.overlaps(&s.rect) {
                        hits.push(Hit::Blockage(layer));
                    }
                    return;
                }
                Kind::Obstruction => {
                    let need = tech.spacing(layer, width.max(s.rect.min_side()), rect.parallel_run(&s.rect));
                    if gap < need as f64 {
                        hits.push(Hit::Obstruction(layer));
                    }
                    return;
                }
                _ => {}
            }
            if s.net == net && s.net != NO_NET {
                // own net: touching merges, a narrow gap would leave a notch
                if s.rect.contains(rect) {
                    covered = true;
                } else if gap > 0.0 && gap < tech.layers[layer].spacing.max(tech.spacing(layer, width, 0)) as f64 {
                    notch = true;
                }
                return;
            }
            let need = tech.spacing(layer, width.max(s.rect.min_side()), rect.parallel_run(&s.rect)) as f64;
            if gap < need {
                hits.push(Hit::Net(s.net, layer));
            } else if cleared(s.net) && gap < need + clearance as f64 {
                hits.push(Hit::Timing(s.net, layer));
            }
        });

        // metal that lies inside a shape of its own net adds no edge, so it cannot leave a notch
        if notch && !covered {
            hits.push(Hit::Net(net, layer));
        }

        // A wire inside metal of its own net adds no conductance, though the grid
        // model would count it as a parallel path. Only a via pad may land there.
        if covered && !pad {
            hits.push(Hit::Net(net, layer));
        }

        // critical nets on the routing layers directly above and below
        for up in [true, false] {
            let Some((_, other)) = tech.adjacent(layer, up) else { continue };
            self.critical_shapes[other].query(&q, |_, shape, owner| {
                let need = tech.spacing(layer, width.max(shape.min_side()), rect.parallel_run(shape));
                if owner != net && cleared(owner) && rect.gap(shape) < (need + clearance) as f64 {
                    hits.push(Hit::Timing(owner, other));
                }
            });
        }

        // failing nets on every layer in plan view
        let plan_reach = tech.max_spacing(layer) + clearance;
        self.plan_shapes.query(&rect.expand(plan_reach), |other, shape, owner| {
            if owner != net && rect.gap(shape) < plan_reach as f64 {
                hits.push(Hit::Timing(owner, other));
            }
        });

        hits.sort_unstable();
        hits.dedup();
        let name = |net: u32| design.layout.net_name(net).to_string();
        let layer_name = |layer: usize| tech.layers[layer].name.clone();
        let mut blocks: Vec<Block> = hits
            .into_iter()
            .map(|h| match h {
                Hit::Blockage(l) => Block::Blockage(layer_name(l)),
                Hit::DontTouch => Block::DontTouch,
                Hit::Net(n, l) => Block::Net(name(n), layer_name(l)),
                Hit::Obstruction(l) => Block::Obstruction(layer_name(l)),
                Hit::Timing(n, l) => Block::Timing(name(n), layer_name(l)),
            })
            .collect();
        blocks.sort();
        blocks
    }

    /// Checks one new cut against other cuts of its layer.
    pub fn cut(&self, design: &Design, layout: &Layout, layer: usize, rect: &Rect, net: u32) -> Vec<Block> {
        let tech = &design.tech;
        let mut blocks = Vec::new();
        if self.keepouts.iter().any(|k| k.overlaps(rect)) {
            blocks.push(Block::DontTouch);
        }
        let layer_name = &tech.layers[layer].name;
        let need = tech.layers[layer].cut_spacing as f64;
        let q = rect.expand(tech.layers[layer].cut_spacing + 1);
        layout.query(layer, &q, |s| {
            let gap = rect.gap(&s.rect);
            if gap < need || rect.overlaps(&s.rect) {
                if s.net == net && s.rect == *rect {
                    return;
                }
                match s.kind {
                    Kind::Blockage => {
                        if rect.overlaps(&s.rect) {
                            blocks.push(Block::Blockage(layer_name.clone()))
                        }
                    }
                    Kind::Obstruction => blocks.push(Block::Obstruction(layer_name.clone())),
                    _ => blocks.push(Block::Net(design.layout.net_name(s.net).to_string(), layer_name.clone())),
                }
            }
        });
        blocks.sort();
        blocks.dedup();
        blocks
    }
}

#[cfg(test)]
mod tests {
    use super::*;
    use crate::design::Inputs;
    use std::path::PathBuf;

    fn case(relative: &str) -> String {
        PathBuf::from(env!("CARGO_MANIFEST_DIR")).join("../../tests/cases").join(relative).to_string_lossy().into_owned()
    }

    // guard_keepout's q_m2 runs on Metal2 at y 40 um from x 1968.38 to 1974.38 um
    fn design_with(name: &str, q_m2: &str) -> Design {
        let text = crate::error::read_file(&case("guard_keepout/block.sidecar")).unwrap();
        let text = text
            .lines()
            .filter(|l| !l.starts_with("SLACK q_m2 "))
            .chain(q_m2.lines())
            .collect::<Vec<_>>()
            .join("\n");
        let path = std::env::temp_dir().join(format!("pgstrap_legality_{name}_{}.sidecar", std::process::id()));
        std::fs::write(&path, text + "\n").unwrap();
        let inputs = Inputs {
            lef: vec![case("tech/sg13g2_subset.lef"), case("tech/pgload.lef")],
            def: case("guard_keepout/block.def"),
            sidecar: vec![path.to_string_lossy().into_owned()],
            liberty: Vec::new(),
            rules: None,
            drop_limit_pct: None,
        };
        let design = Design::load(&inputs).unwrap();
        std::fs::remove_file(&path).unwrap();
        design
    }

    /// Timing blocks of a 1 um wide VDD bar across q_m2 on a layer.
    fn timing_nets(design: &Design, layer: &str) -> Vec<Block> {
        let checker = Checker::new(design);
        let layer = design.tech.layer_id(layer).unwrap();
        let bar = Rect::new(1970880, 35000, 1971880, 45000);
        let vdd = design.layout.net_ids["VDD"];
        checker.metal(design, &design.layout, layer, &bar, vdd).into_iter().filter(|b| matches!(b, Block::Timing(..))).collect()
    }

    fn on_metal2() -> Vec<Block> {
        vec![Block::Timing("q_m2".into(), "Metal2".into())]
    }

    #[test]
    fn net_with_ample_slack_gets_no_clearance() {
        let design = design_with("ample", "SLACK q_m2 slow full 5.0 5.0\nSLACK q_m2 fast full 5.0 5.0");
        for layer in ["Metal3", "Metal4", "TopMetal1"] {
            assert!(timing_nets(&design, layer).is_empty(), "{layer}");
        }
    }

    #[test]
    fn net_below_the_threshold_is_cleared_on_the_layer_above_only() {
        let design = design_with("threshold", "SLACK q_m2 slow full 2.4 5.0\nSLACK q_m2 fast full 5.0 0.05");
        assert_eq!(timing_nets(&design, "Metal3"), on_metal2());
        assert!(timing_nets(&design, "Metal4").is_empty());
        assert!(timing_nets(&design, "TopMetal1").is_empty());
    }

    #[test]
    fn clock_net_is_cleared_on_the_layer_above_only() {
        let design = design_with("clock", "SLACK q_m2 slow full 5.0 5.0\nCLOCK_NET q_m2 full");
        assert_eq!(timing_nets(&design, "Metal3"), on_metal2());
        assert!(timing_nets(&design, "Metal4").is_empty());
    }

    #[test]
    fn failing_net_is_cleared_on_its_own_and_adjacent_layers() {
        let design = design_with("failing", "SLACK q_m2 slow full -0.02 5.0\nSLACK q_m2 fast full 5.0 5.0");
        assert_eq!(timing_nets(&design, "Metal3"), on_metal2());
        for layer in ["Metal4", "Metal5", "TopMetal1", "TopMetal2"] {
            assert!(timing_nets(&design, layer).is_empty(), "{layer}");
        }
    }

    #[test]
    fn wire_inside_its_own_net_is_refused_and_a_pad_is_not() {
        let design = design_with("covered", "SLACK q_m2 slow full 5.0 5.0");
        let checker = Checker::new(&design);
        let vdd = design.layout.net_ids["VDD"];
        let (layer, rail) = design
            .layout
            .shapes
            .iter()
            .enumerate()
            .find_map(|(layer, shapes)| {
                shapes.iter().find(|s| s.net == vdd && s.kind == Kind::Wire && s.rect.max_side() > 20000).map(|s| (layer, s.rect))
            })
            .expect("a VDD wire longer than 20 um");
        let wire = if rail.width() >= rail.height() {
            Rect::new(rail.x0 + 1000, rail.y0, rail.x0 + 11000, rail.y1)
        } else {
            Rect::new(rail.x0, rail.y0 + 1000, rail.x1, rail.y0 + 11000)
        };
        assert!(checker.metal(&design, &design.layout, layer, &wire, vdd).contains(&Block::Net("VDD".into(), design.tech.layers[layer].name.clone())));
        let pad = Rect::new(wire.x0, wire.y0, wire.x0 + (wire.x1 - wire.x0).min(1000), wire.y0 + (wire.y1 - wire.y0).min(1000));
        assert!(checker.metal(&design, &design.layout, layer, &pad, vdd).iter().all(|b| !matches!(b, Block::Net(n, _) if n == "VDD")));
    }

    #[test]
    fn kept_out_net_is_cleared_on_every_layer() {
        let mut design = design_with("kept", "SLACK q_m2 slow full 5.0 5.0");
        design.rules.keepout_nets.push(("q_m2".into(), "setup".into()));
        let layer = design.tech.layer_id("TopMetal1").unwrap();
        let vdd = design.layout.net_ids["VDD"];
        let over = Rect::new(1970880, 35000, 1971880, 45000);
        let checker = Checker::new(&design);
        assert!(checker.metal(&design, &design.layout, layer, &over, vdd).iter().any(|b| matches!(b, Block::Timing(..))));
    }
}
