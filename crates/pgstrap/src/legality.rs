// =============================================================================
// legality.rs — spacing, blockage and keep-out checks of new shapes
// =============================================================================

use std::fmt;

use crate::design::Design;
use crate::geom::{Rect, Transform};
use crate::group::{cut_rule, Group, ViaSpec};
use crate::lef::PinUse;
use crate::index::BinIndex;
use crate::layout::{Kind, Layout, NO_NET};
use crate::tech::Tech;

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
    /// outline of a cell whose pin access the layer serves
    Access(usize),
    Blockage(usize),
    /// a wire inside metal of its own net
    Covered(u32, usize),
    /// a cut within the cut spacing of another
    Cut(u32, usize),
    DontTouch,
    /// a supply pin of the block, by its net
    Feed(u32, usize),
    /// new metal of another group
    Group(u32, usize),
    Net(u32, usize),
    /// a narrow gap to metal of its own net
    Notch(u32, usize),
    Obstruction(usize),
    OutsideDie,
    /// a pin shape of another net entered
    Pin(u32, usize),
    Timing(u32, usize),
}

/// The legality rules of a new group, in the order in which a dropped group reports them.
#[derive(Debug, Clone, Copy, PartialEq, Eq, PartialOrd, Ord)]
pub enum Rule {
    OutsideDie,
    Spacing,
    Width,
    Area,
    Enclosure,
    CutSpacing,
    Obstruction,
    Blockage,
    DontTouch,
    CellPin,
    OwnCuts,
    Batch,
    BatchCut,
    Clearance,
    Covered,
    PinAccess,
    SupplyPin,
    Unconnected,
}

impl Rule {
    /// The report's word for the rule
    pub fn word(&self) -> &'static str {
        match self {
            Rule::OutsideDie => "outside_die",
            Rule::Spacing | Rule::Batch => "spacing",
            Rule::Width => "width",
            Rule::Area => "area",
            Rule::Enclosure => "enclosure",
            Rule::CutSpacing | Rule::OwnCuts | Rule::BatchCut => "cut_spacing",
            Rule::Obstruction => "obstruction",
            Rule::Blockage => "blockage",
            Rule::DontTouch => "dont_touch",
            Rule::CellPin => "cell_pin",
            Rule::Clearance => "timing_keepout",
            Rule::Covered => "own_metal",
            Rule::PinAccess => "pin_access",
            Rule::SupplyPin => "supply_pin",
            Rule::Unconnected => "unconnected",
        }
    }
}

/// One broken rule of a group, with the net and layer concerned where there is one.
#[derive(Debug, Clone, PartialEq, Eq)]
pub struct Fault {
    pub rule: Rule,
    pub net: String,
    pub layer: String,
    /// the group of the same batch that the new one comes too close to
    pub group: String,
}

impl Fault {
    fn new(rule: Rule, net: &str, layer: &str) -> Fault {
        Fault { rule, net: net.to_string(), layer: layer.to_string(), group: String::new() }
    }

    pub fn unconnected(net: &str) -> Fault {
        Fault::new(Rule::Unconnected, net, "")
    }
}

impl fmt::Display for Fault {
    fn fmt(&self, f: &mut fmt::Formatter) -> fmt::Result {
        write!(f, "{}", self.rule.word())?;
        match (self.net.is_empty(), self.layer.is_empty()) {
            (false, false) => write!(f, " {}@{}", self.net, self.layer)?,
            (true, false) => write!(f, " {}", self.layer)?,
            (false, true) => write!(f, " {}", self.net)?,
            (true, true) => {}
        }
        if !self.group.is_empty() {
            write!(f, " {}", self.group)?;
        }
        Ok(())
    }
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
    /// supply pins of the block by layer and net, which no new wire may overlap
    pub pins: Vec<(usize, Rect, u32)>,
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
        let pins = design
            .sidecar
            .feeds
            .iter()
            .filter_map(|f| tech.layer_id(&f.layer).map(|l| (l, f.rect, id(&f.net).map(|i| i as u32).unwrap_or(NO_NET))))
            .collect();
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
        self.blocks(design, self.metal_hits(design, layout, layer, rect, net, true))
    }

    /// A via's enclosure (`wire` false) is not held to the pin access of the cells, which the
    /// placement check reads from wires alone.
    fn metal_hits(&self, design: &Design, layout: &Layout, layer: usize, rect: &Rect, net: u32, wire: bool) -> Vec<Hit> {
        let tech = &design.tech;
        if !self.die.contains(rect) {
            return vec![Hit::OutsideDie];
        }
        let mut hits = Vec::new();
        if self.keepouts.iter().any(|k| k.overlaps(rect)) {
            hits.push(Hit::DontTouch);
        }

        // pin access of the cells below, which the placement check holds
        self.access.query(rect, |on, outline, _| {
            if wire && on == layer && outline.overlaps(rect) {
                hits.push(Hit::Access(layer));
            }
        });
        let clearance = self.clearance(design, layer);
        let reach = tech.max_spacing(layer) + clearance + 1;

        // A via pad adds too little capacitance to slow a signal net, so only
        // clock and kept-out nets keep their clearance from it.
        let pad = rect.max_side() <= tech.to_dbu(PAD_SIZE_UM);

        // A wire over a supply pin moves signoff's source onto new metal, so
        // only via pads may land on a pin.
        if !pad {
            for (_, _, owner) in self.pins.iter().filter(|(on, pin, _)| *on == layer && pin.overlaps(rect)) {
                hits.push(Hit::Feed(*owner, layer));
            }
        }
        let cleared = |owner: u32| self.is_critical(owner) && !(pad && self.slow_only.get(owner as usize).copied().unwrap_or(false));
        let width = rect.min_side();
        let q = rect.expand(reach);
        let mut covered = false;
        let mut notches: Vec<Rect> = Vec::new();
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
                    notches.push(s.rect);
                }
                return;
            }
            let need = tech.spacing(layer, width.max(s.rect.min_side()), rect.parallel_run(&s.rect)) as f64;
            if gap < need {
                hits.push(match s.kind {
                    Kind::Added => Hit::Group(s.net, layer),
                    Kind::Pin if rect.overlaps(&s.rect) => Hit::Pin(s.net, layer),
                    _ => Hit::Net(s.net, layer),
                });
            } else if cleared(s.net) && gap < need + clearance as f64 {
                hits.push(Hit::Timing(s.net, layer));
            }
        });

        // Metal that lies inside a shape of its own net adds no edge, so it cannot leave a
        // notch, and neither does a gap that other metal of the net fills.
        if !covered && !notches.is_empty() {
            notches.retain(|other| {
                let bridge = rect.between(other);
                let mut filled = false;
                layout.query(layer, &bridge, |s| filled |= s.net == net && s.rect.contains(&bridge));
                !filled
            });
            if !notches.is_empty() {
                hits.push(Hit::Notch(net, layer));
            }
        }

        // A wire inside metal of its own net adds no conductance, though the grid
        // model would count it as a parallel path. Only a via pad may land there.
        if covered && !pad {
            hits.push(Hit::Covered(net, layer));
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
        hits
    }

    /// The reasons of the selection, in which several kinds of hit read alike.
    fn blocks(&self, design: &Design, hits: Vec<Hit>) -> Vec<Block> {
        let name = |net: u32| design.layout.net_name(net).to_string();
        let layer_name = |layer: usize| design.tech.layers[layer].name.clone();
        let mut blocks: Vec<Block> = hits
            .into_iter()
            .map(|h| match h {
                Hit::Access(l) | Hit::Blockage(l) => Block::Blockage(layer_name(l)),
                Hit::DontTouch | Hit::Feed(..) => Block::DontTouch,
                Hit::Covered(n, l) | Hit::Cut(n, l) | Hit::Group(n, l) | Hit::Net(n, l) | Hit::Notch(n, l) | Hit::Pin(n, l) => {
                    Block::Net(name(n), layer_name(l))
                }
                Hit::Obstruction(l) => Block::Obstruction(layer_name(l)),
                Hit::OutsideDie => Block::OutsideDie,
                Hit::Timing(n, l) => Block::Timing(name(n), layer_name(l)),
            })
            .collect();
        blocks.sort();
        blocks.dedup();
        blocks
    }

    /// Checks one new cut against other cuts of its layer.
    pub fn cut(&self, design: &Design, layout: &Layout, layer: usize, rect: &Rect, net: u32) -> Vec<Block> {
        self.blocks(design, self.cut_hits(design, layout, layer, rect, net))
    }

    fn cut_hits(&self, design: &Design, layout: &Layout, layer: usize, rect: &Rect, net: u32) -> Vec<Hit> {
        let tech = &design.tech;
        let mut hits = Vec::new();
        if self.keepouts.iter().any(|k| k.overlaps(rect)) {
            hits.push(Hit::DontTouch);
        }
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
                            hits.push(Hit::Blockage(layer))
                        }
                    }
                    Kind::Obstruction => hits.push(Hit::Obstruction(layer)),
                    Kind::Added => hits.push(Hit::Group(s.net, layer)),
                    _ => hits.push(Hit::Cut(s.net, layer)),
                }
            }
        });
        hits.sort_unstable();
        hits.dedup();
        hits
    }

    fn fault(&self, design: &Design, hit: Hit, layer: usize) -> Fault {
        let net = |n: u32| if n == NO_NET { String::new() } else { design.layout.net_name(n).to_string() };
        let layer_name = |l: usize| design.tech.layers[l].name.clone();
        let at = |rule: Rule, n: u32, l: usize| Fault { rule, net: net(n), layer: layer_name(l), group: String::new() };
        let cut = !design.tech.layers[layer].routing;
        match hit {
            Hit::Access(l) => at(Rule::PinAccess, NO_NET, l),
            Hit::Blockage(l) => at(Rule::Blockage, NO_NET, l),
            Hit::Covered(n, l) => at(Rule::Covered, n, l),
            Hit::Cut(n, l) => at(Rule::CutSpacing, n, l),
            Hit::DontTouch => at(Rule::DontTouch, NO_NET, layer),
            Hit::Feed(n, l) => at(Rule::SupplyPin, n, l),
            Hit::Group(n, l) => at(if cut { Rule::BatchCut } else { Rule::Batch }, n, l),
            Hit::Net(n, l) | Hit::Notch(n, l) => at(Rule::Spacing, n, l),
            Hit::Obstruction(l) => at(Rule::Obstruction, NO_NET, l),
            Hit::OutsideDie => at(Rule::OutsideDie, NO_NET, layer),
            Hit::Pin(n, l) => at(Rule::CellPin, n, l),
            Hit::Timing(n, l) => at(Rule::Clearance, n, l),
        }
    }

    /// Every rule of the legality that a whole group breaks on `layout`, first rule first, as the
    /// selection holds its own groups to it. `batch` holds the groups chosen before it in one
    /// batch, whose metal is already in `layout`. Groups that the generator builds meet the
    /// drawn rules of their vias and keep their own cuts apart by construction, so these checks
    /// tell only on a change list from elsewhere.
    pub fn group_faults(&self, design: &Design, layout: &Layout, net: u32, group: &Group, batch: &[Group]) -> Vec<Fault> {
        let tech = &design.tech;
        let mut faults = Vec::new();
        let name = |l: usize| tech.layers[l].name.as_str();
        let own = design.layout.net_name(net);

        // width and area of the wires
        for (layer, rect) in &group.wires {
            faults.extend(drawn_faults(tech, *layer, rect));
        }

        // via arrays as drawn
        for (k, via) in group.vias.iter().enumerate() {
            let (cut, _, _, _) = cut_rule(tech, via.cut_layer);
            let l = &tech.layers[via.cut_layer];
            if via.cut_w.min(via.cut_h) < cut {
                faults.push(Fault::new(Rule::Width, "", name(via.cut_layer)));
            }
            if (via.cols > 1 && via.space_x < l.cut_spacing) || (via.rows > 1 && via.space_y < l.cut_spacing) {
                faults.push(Fault::new(Rule::CutSpacing, own, name(via.cut_layer)));
            }
            let (below, above) = (l.below.unwrap(), l.above.unwrap());
            if !encloses(via.bottom_enclosure, l.enclosure_below) {
                faults.push(Fault::new(Rule::Enclosure, "", name(below)));
            }
            if !encloses(via.top_enclosure, l.enclosure_above) {
                faults.push(Fault::new(Rule::Enclosure, "", name(above)));
            }
            if crowds(tech, &group.vias[..k], std::slice::from_ref(via)) {
                faults.push(Fault::new(Rule::OwnCuts, own, name(via.cut_layer)));
            }
        }

        // every shape against the layout
        let shapes = group.shapes(tech);
        for (k, &(layer, rect, cut)) in shapes.iter().enumerate() {
            let hits = if cut {
                self.cut_hits(design, layout, layer, &rect, net)
            } else if k < group.wires.len() {
                self.metal_hits(design, layout, layer, &rect, net, true)
            } else {
                // A via enclosure inside one of the group's wires is checked as that wire, and
                // one inside metal of its own net adds nothing. Width and area are checked only
                // on an enclosure that no other metal of its net overlaps, because the engine
                // does not merge shapes into polygons.
                let mut inside = group.wires.iter().any(|(l, r)| *l == layer && r.contains(&rect));
                let mut joined = shapes.iter().enumerate().any(|(j, s)| j != k && !s.2 && s.0 == layer && s.1.overlaps(&rect));
                layout.query(layer, &rect, |s| {
                    if s.net == net {
                        inside |= s.rect.contains(&rect);
                        joined |= s.rect.overlaps(&rect);
                    }
                });
                if inside {
                    continue;
                }
                if !joined {
                    faults.extend(drawn_faults(tech, layer, &rect));
                }
                self.metal_hits(design, layout, layer, &rect, net, false)
            };
            faults.extend(hits.into_iter().map(|h| self.fault(design, h, layer)));
        }

        // the group of the batch that a conflict is with
        let supplies = design.supply_nets();
        for fault in faults.iter_mut().filter(|f| matches!(f.rule, Rule::Batch | Rule::BatchCut)) {
            let Some(layer) = tech.layer_id(&fault.layer) else { continue };
            let near = tech.max_spacing(layer).max(tech.layers[layer].cut_spacing) as f64;
            let ours: Vec<Rect> = shapes.iter().filter(|s| s.0 == layer).map(|s| s.1).collect();
            let other = batch.iter().find(|b| {
                supplies.get(b.net).is_some_and(|s| s.1 == fault.net)
                    && b.shapes(tech).iter().any(|s| s.0 == layer && ours.iter().any(|r| r.gap(&s.1) < near))
            });
            if let Some(other) = other {
                fault.group = format!("g{}", other.id);
            }
        }
        faults.sort_by_key(|f| f.rule);
        faults
    }
}

/// Minimum width and area of one new rectangle of metal.
fn drawn_faults(tech: &Tech, layer: usize, rect: &Rect) -> Vec<Fault> {
    let l = &tech.layers[layer];
    let mut faults = Vec::new();
    if rect.min_side() < l.width {
        faults.push(Fault::new(Rule::Width, "", &l.name));
    }
    if rect.area() < l.min_area {
        faults.push(Fault::new(Rule::Area, "", &l.name));
    }
    faults
}

/// An enclosure (x, y) against a rule of two values, which may lie either way round.
fn encloses(enclosure: (i64, i64), rule: (i64, i64)) -> bool {
    let (x, y) = enclosure;
    let (a, b) = rule;
    (x >= a && y >= b) || (x >= b && y >= a)
}

/// Whether a cut of `new` comes within the cut spacing of a cut already in the group. The
/// checks against the layout see only existing metal, so two joints of one strap on
/// neighbouring anchors could otherwise put their cuts too close.
pub fn crowds(tech: &Tech, group: &[ViaSpec], new: &[ViaSpec]) -> bool {
    new.iter().any(|v| {
        let need = tech.layers[v.cut_layer].cut_spacing as f64;
        let cuts = v.cuts();
        group.iter().filter(|g| g.cut_layer == v.cut_layer).any(|g| {
            g.cuts().iter().any(|c| cuts.iter().any(|n| n.overlaps(c) || n.gap(c) < need))
        })
    })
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

    /// A box of the die with no shape on Metal3, Via3 or Metal4 within 10 um.
    fn empty_box(design: &Design) -> Rect {
        let layers: Vec<usize> = ["Metal3", "Via3", "Metal4"].iter().map(|n| design.tech.layer_id(n).unwrap()).collect();
        for x in (50..3000).step_by(20) {
            for y in (15..45).step_by(5) {
                let centre = Rect::new(x * 1000, y * 1000, x * 1000, y * 1000);
                let mut used = false;
                for &layer in &layers {
                    design.layout.query(layer, &centre.expand(10000), |_| used = true);
                }
                if !used {
                    return centre.expand(4000);
                }
            }
        }
        panic!("no empty box on Metal3 to Metal4");
    }

    fn via3(x: i64, y: i64, cols: i64, space: i64, enclosure: (i64, i64)) -> ViaSpec {
        ViaSpec {
            cut_layer: usize::MAX,
            cut_w: 190,
            cut_h: 190,
            rows: 1,
            cols,
            x,
            y,
            space_x: space,
            space_y: space,
            bottom_enclosure: enclosure,
            top_enclosure: enclosure,
        }
    }

    fn vdd_group(design: &Design, wires: Vec<(&str, Rect)>, mut vias: Vec<ViaSpec>) -> Group {
        let cut = design.tech.layer_id("Via3").unwrap();
        for v in &mut vias {
            v.cut_layer = cut;
        }
        let wires = wires.into_iter().map(|(l, r)| (design.tech.layer_id(l).unwrap(), r)).collect();
        let net = design.supply_nets().iter().position(|n| n.1 == "VDD").unwrap();
        Group { id: 7, kind: crate::group::GroupKind::Stack, net, spot: "VDD.full.1".into(), wires, vias, gain: 0.0, cost: 0.0 }
    }

    fn rules_broken(design: &Design, group: &Group) -> Vec<Rule> {
        let checker = Checker::new(design);
        let vdd = design.layout.net_ids["VDD"];
        checker.group_faults(design, &design.layout, vdd, group, &[]).into_iter().map(|f| f.rule).collect()
    }

    #[test]
    fn faults_read_as_report_words() {
        let fault = |rule: Rule, net: &str, layer: &str| Fault::new(rule, net, layer).to_string();
        assert_eq!(fault(Rule::Clearance, "clk_leaf", "Metal3"), "timing_keepout clk_leaf@Metal3");
        assert_eq!(fault(Rule::Width, "", "Metal2"), "width Metal2");
        assert_eq!(fault(Rule::OwnCuts, "VDD", "Via2"), "cut_spacing VDD@Via2");
        assert_eq!(Fault::unconnected("VSS").to_string(), "unconnected VSS");
        let batch = Fault { group: "g2".into(), ..Fault::new(Rule::Batch, "VSS", "TopMetal1") };
        assert_eq!(batch.to_string(), "spacing VSS@TopMetal1 g2");
    }

    // Via3 cuts are 0.19 um with a spacing of 0.22 um and Metal3 and Metal4 enclosures of
    // 0.005 by 0.05 um.
    #[test]
    fn drawn_via_rules_and_own_cuts_are_checked_in_order() {
        let design = design_with("drawn", "SLACK q_m2 slow full 5.0 5.0");
        let (x, y) = empty_box(&design).center();
        let pad = |dx: i64| ("Metal3", Rect::new(x + dx - 300, y - 300, x + dx + 300, y + 300));
        let top = |dx: i64| ("Metal4", Rect::new(x + dx - 300, y - 300, x + dx + 300, y + 300));

        let legal = vdd_group(&design, vec![pad(0), top(0)], vec![via3(x, y, 1, 220, (50, 5))]);
        assert_eq!(rules_broken(&design, &legal), Vec::<Rule>::new());

        let thin = vdd_group(&design, vec![pad(0), top(0)], vec![via3(x, y, 1, 220, (0, 0))]);
        assert_eq!(rules_broken(&design, &thin), [Rule::Enclosure, Rule::Enclosure]);

        let packed = vdd_group(&design, vec![pad(0), top(0)], vec![via3(x, y, 2, 100, (50, 5))]);
        assert_eq!(rules_broken(&design, &packed), [Rule::CutSpacing]);

        // two single cuts 0.11 um apart under one pair of pads
        let wide = |l: &'static str| (l, Rect::new(x - 600, y - 300, x + 600, y + 300));
        let close = vdd_group(&design, vec![wide("Metal3"), wide("Metal4")], vec![via3(x - 150, y, 1, 220, (50, 5)), via3(x + 150, y, 1, 220, (50, 5))]);
        assert_eq!(rules_broken(&design, &close), [Rule::OwnCuts]);

        let small = vdd_group(&design, vec![("Metal3", Rect::new(x - 50, y - 50, x + 50, y + 50))], Vec::new());
        assert_eq!(rules_broken(&design, &small), [Rule::Width, Rule::Area]);
    }

    // A new wire beside a short piece of its own net leaves a notch, unless a larger shape of
    // the net holds the gap between them.
    #[test]
    fn gap_filled_by_own_metal_is_no_notch() {
        let mut design = design_with("notch", "SLACK q_m2 slow full 5.0 5.0");
        let (x, y) = empty_box(&design).center();
        let metal3 = design.tech.layer_id("Metal3").unwrap();
        let vdd = design.layout.net_ids["VDD"];
        let wire = Rect::new(x - 2000, y - 500, x, y + 500);
        let own = Block::Net("VDD".into(), "Metal3".into());

        design.layout.add(metal3, Rect::new(x + 150, y - 500, x + 1150, y + 500), vdd, Kind::Wire);
        assert!(Checker::new(&design).metal(&design, &design.layout, metal3, &wire, vdd).contains(&own));

        design.layout.add(metal3, Rect::new(x - 1000, y - 3000, x + 3000, y + 3000), vdd, Kind::Wire);
        assert!(!Checker::new(&design).metal(&design, &design.layout, metal3, &wire, vdd).contains(&own));
    }
}
