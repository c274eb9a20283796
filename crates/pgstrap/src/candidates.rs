// =============================================================================
// candidates.rs — strap, stack, reinforcement and macro feed groups
// =============================================================================

use crate::check::NetState;
use crate::design::Design;
use crate::geom::Rect;
use crate::grid::{EdgeKind, Source};
use crate::group::{cut_rule, Group, GroupKind, ViaSpec};
use crate::layout::{Kind, Layout};
use crate::legality::{crowds, Block, Checker};
use crate::spots::Spot;

/// What one hot spot's search found: legal groups and what blocked the rest.
#[derive(Default)]
pub struct Search {
    pub groups: Vec<Group>,
    pub strap_blocks: Vec<Block>,
    pub stack_blocks: Vec<Block>,
    pub tracks_tried: usize,
    pub stacks_tried: usize,
    /// legal groups found before scoring
    pub legal: usize,
    /// Where a change of metal opens this search again (pgstrap specification, section 2.6): the
    /// spot's region for any change, and every strap line that it tried for metal taken out
    pub reach: Vec<Reach>,
}

/// A part of a search's reach, and whether added metal opens it or only metal taken out.
#[derive(Clone, Copy, Debug, PartialEq, Eq)]
pub struct Reach {
    pub rect: Rect,
    pub by_addition: bool,
}

/// The tried positions of one layer as runs of neighbouring lines, one rectangle each.
fn merge_lines(mut lines: Vec<(i64, Rect)>, gap: i64) -> Vec<Reach> {
    lines.sort_by_key(|(p, _)| *p);
    let mut out: Vec<(i64, Reach)> = Vec::new();
    for (p, rect) in lines {
        match out.last_mut() {
            Some((last, reach)) if p - *last <= gap => {
                reach.rect = reach.rect.union(&rect);
                *last = p;
            }
            _ => out.push((p, Reach { rect, by_addition: false })),
        }
    }
    out.into_iter().map(|(_, r)| r).collect()
}

pub struct Generator<'a> {
    pub design: &'a Design,
    pub checker: &'a Checker,
    pub layout: &'a Layout,
    pub states: &'a [NetState],
    pub pitch: &'a [i64],
}

struct Anchor {
    lo: i64,
    hi: i64,
    layer: usize,
    rect: Rect,
    macro_pin: bool,
}

const TRACKS_PER_LAYER: usize = 3;
const TRACK_TRIES: usize = 40;
const TRACK_LIMIT: usize = 4000;

impl<'a> Generator<'a> {
    fn net_id(&self, ni: usize) -> u32 {
        self.states[ni].graph.net
    }

    fn neighbour(&self, layer: usize, up: bool) -> Option<(usize, usize)> {
        self.design.tech.adjacent(layer, up)
    }

    fn lowest_routing(&self) -> usize {
        self.design.tech.layers.iter().position(|l| l.routing).unwrap()
    }

    pub fn strap_width(&self, ni: usize, layer: usize) -> i64 {
        let tech = &self.design.tech;
        let name = &tech.layers[layer].name;
        if let Some((_, w)) = self.design.rules.strap_widths.iter().find(|(l, _)| l == name) {
            return tech.to_dbu(*w);
        }
        let mut widths: Vec<i64> = self.states[ni]
            .graph
            .conductors
            .iter()
            .filter(|c| c.layer == layer && c.source == Source::Wire && c.rect.width().max(c.rect.height()) > 20 * c.width())
            .map(|c| c.width())
            .collect();
        if !widths.is_empty() {
            widths.sort();
            return widths[0];
        }
        let um = if name.starts_with("TopMetal") { 2.2 } else { 1.0 };
        tech.to_dbu(um).max(tech.layers[layer].width)
    }

    fn track_positions(&self, layer: usize, vertical: bool, lo: i64, hi: i64) -> Vec<i64> {
        let tech = &self.design.tech;
        let name = &tech.layers[layer].name;
        let mut positions = Vec::new();
        for t in &self.design.def.tracks {
            if t.along_x != vertical || !t.layers.iter().any(|l| l == name) || t.step <= 0 {
                continue;
            }
            let first = ((lo - t.start) as f64 / t.step as f64).ceil().max(0.0) as i64;
            let mut k = first;
            while k < t.count {
                let p = t.start + k * t.step;
                if p > hi {
                    break;
                }
                positions.push(p);
                k += 1;
            }
        }
        if positions.is_empty() {
            let l = &tech.layers[layer];
            let pitch = l.pitch.max(1);
            let mut p = lo - (lo - l.offset).rem_euclid(pitch);
            while p <= hi {
                if p >= lo {
                    positions.push(p);
                }
                p += pitch;
            }
        }
        positions.sort();
        positions.dedup();
        positions
    }

    pub fn region(&self, spot: &Spot) -> Rect {
        let half = self.pitch[spot.net] / 2;
        // an overloaded branch is relieved only by metal next to it, so a current spot searches around its worst branch
        let core = if spot.kind == crate::spots::SpotKind::Current {
            let (x, y) = spot.worst;
            Rect::new(x, y, x, y).expand_xy(0, self.design.tech.to_dbu(8.0))
        } else {
            spot.bbox
        };
        let r = core.expand(half.max(self.design.tech.to_dbu(10.0)));
        r.intersection(&self.design.def.die).unwrap_or(r)
    }

    pub fn search(&self, spot: &Spot, next_id: &mut u32) -> Search {
        let mut search = Search::default();
        let tech = &self.design.tech;
        let region = self.region(spot);
        let layers: Vec<usize> = self
            .design
            .rules
            .strap_layers
            .iter()
            .filter_map(|n| tech.layer_id(n))
            .filter(|l| tech.layers[*l].routing)
            .collect();
        for layer in layers {
            self.straps(spot, &region, &region, None, layer, next_id, &mut search);
        }
        self.stacks(spot, &region, next_id, &mut search);
        if spot.kind == crate::spots::SpotKind::Current {
            self.reinforce(spot, next_id, &mut search);
        }
        search.reach.push(Reach { rect: region, by_addition: true });
        search
    }

    /// Straps beyond a drop spot's own region, over the whole die and nearest first, with rail
    /// stacks only inside that region. They shunt the grid between the spot and the ring where
    /// the timing clearances close every site around it.
    pub fn search_wide(&self, spot: &Spot, next_id: &mut u32) -> Search {
        let mut search = Search::default();
        let tech = &self.design.tech;
        let region = self.region(spot);
        let die = self.design.def.die;
        let layers: Vec<usize> =
            self.design.rules.strap_layers.iter().filter_map(|n| tech.layer_id(n)).filter(|l| tech.layers[*l].routing).collect();
        for layer in layers {
            self.straps(spot, &die, &region, Some(&region), layer, next_id, &mut search);
        }
        search.reach.push(Reach { rect: region, by_addition: true });
        search
    }

    /// Crossings of a strap line with the net's grid: on the routing layer next to it, or else on
    /// the nearest layer above and below that carries a crossing wire, rails excluded.
    fn anchors(&self, ni: usize, layer: usize, vertical: bool, line: &Rect) -> Vec<Anchor> {
        let lowest = self.lowest_routing();
        let mut out = Vec::new();
        for up in [true, false] {
            let mut current = layer;
            let mut levels = 0;
            while let Some((_, next)) = self.neighbour(current, up) {
                current = next;
                levels += 1;
                if levels > 1 && current == lowest {
                    break;
                }
                if self.crossings(ni, current, vertical, line, levels == 1, &mut out) > 0 {
                    break;
                }
            }
        }
        out.sort_by_key(|a| (a.lo, a.hi));
        out
    }

    /// Conductors of `layer` that cross the whole width of the line. Away from the strap's own
    /// neighbour only grid wires count, not pads or other short pieces.
    fn crossings(&self, ni: usize, layer: usize, vertical: bool, line: &Rect, adjacent: bool, out: &mut Vec<Anchor>) -> usize {
        let graph = &self.states[ni].graph;
        let index = match &graph.conductor_index[layer] {
            Some(i) => i,
            None => return 0,
        };
        let before = out.len();
        index.query(line, |j| graph.conductors[j as usize].rect, |j| {
            let c = &graph.conductors[j as usize];
            if c.source == Source::Pad || (c.compact && !adjacent) || (c.horizontal != vertical && !c.compact) {
                return;
            }
            let spans = if vertical {
                c.rect.x0 <= line.x0 && c.rect.x1 >= line.x1
            } else {
                c.rect.y0 <= line.y0 && c.rect.y1 >= line.y1
            };
            if !spans {
                return;
            }
            let (lo, hi) = if vertical { (c.rect.y0, c.rect.y1) } else { (c.rect.x0, c.rect.x1) };
            out.push(Anchor { lo, hi, layer, rect: c.rect, macro_pin: matches!(c.source, Source::MacroPin { .. }) });
        });
        out.len() - before
    }

    /// The via arrays from a strap on `layer` to an anchor, stacked through the layers between
    /// with one pad on each. Every cut and pad must be legal, or there is no joint.
    #[allow(clippy::type_complexity)]
    fn end_vias(&self, ni: usize, layer: usize, strap: &Rect, anchor: &Anchor) -> Option<(Vec<ViaSpec>, Vec<(usize, Rect)>)> {
        let tech = &self.design.tech;
        let net = self.net_id(ni);
        let overlap = strap.intersection(&anchor.rect)?;
        let vertical = strap.height() > strap.width();
        let up = anchor.layer > layer;
        let mut vias: Vec<ViaSpec> = Vec::new();
        let mut current = layer;
        while current != anchor.layer {
            let (cut, next) = self.neighbour(current, up)?;

            // the first array sits inside the strap, the ones beyond it may be wider than the strap
            let mut region = overlap;
            if !vias.is_empty() {
                let (size, _, below, above) = cut_rule(tech, cut);
                let need = size + 2 * below.0.max(below.1).max(above.0).max(above.1);
                if vertical && region.width() < need {
                    region = region.expand_xy((need - region.width() + 1) / 2, 0);
                } else if !vertical && region.height() < need {
                    region = region.expand_xy(0, (need - region.height() + 1) / 2);
                }
            }
            let via = ViaSpec::fit(tech, cut, &region, 4, 4)?;
            if via.cuts().iter().any(|c| !self.checker.cut(self.design, self.layout, cut, c, net).is_empty()) {
                return None;
            }
            vias.push(via);
            current = next;
        }
        let last = vias.last()?;
        if !anchor.rect.contains(&if up { last.top() } else { last.bottom() }) {
            return None;
        }

        let mut pads = Vec::new();
        for pair in vias.windows(2) {
            let pad_layer = if up { tech.layers[pair[0].cut_layer].above } else { tech.layers[pair[0].cut_layer].below }?;
            let joined = if up { pair[0].top().union(&pair[1].bottom()) } else { pair[0].bottom().union(&pair[1].top()) };
            let pad = self.pad(pad_layer, joined);
            if !self.checker.metal(self.design, self.layout, pad_layer, &pad, net).is_empty() {
                return None;
            }
            pads.push((pad_layer, pad));
        }
        Some((vias, pads))
    }

    /// A landing pad grown to the layer's width, then along its direction to the minimum area.
    fn pad(&self, layer: usize, mut pad: Rect) -> Rect {
        let l = &self.design.tech.layers[layer];
        let grid = 5;
        let short = (l.width - pad.width()).max(0);
        let thin = (l.width - pad.height()).max(0);
        pad = pad.expand_xy((short + 1) / 2, (thin + 1) / 2);
        while pad.area() < l.min_area {
            pad = if l.horizontal { pad.expand_xy(grid, 0) } else { pad.expand_xy(0, grid) };
        }
        pad
    }

    #[allow(clippy::too_many_arguments)]
    fn straps(
        &self,
        spot: &Spot,
        region: &Rect,
        rails_in: &Rect,
        searched: Option<&Rect>,
        layer: usize,
        next_id: &mut u32,
        search: &mut Search,
    ) {
        let tech = &self.design.tech;
        let die = self.design.def.die;
        let ni = spot.net;
        let net = self.net_id(ni);
        let vertical = !tech.layers[layer].horizontal;
        let width = self.strap_width(ni, layer);
        let (lo, hi) = if vertical { (region.x0, region.x1) } else { (region.y0, region.y1) };
        let target = if vertical { spot.worst.0 } else { spot.worst.1 };
        let mut positions = self.track_positions(layer, vertical, lo, hi);
        positions.sort_by_key(|p| (p - target).abs());
        let (r0, r1) = if vertical { (region.y0, region.y1) } else { (region.x0, region.x1) };
        let mut found: Vec<(usize, i64, Group)> = Vec::new();
        let mut legal_positions = 0;
        let mut tried: Vec<(i64, Rect)> = Vec::new();
        let skipped = |p: i64| match searched {
            Some(r) if vertical => p >= r.x0 && p <= r.x1,
            Some(r) => p >= r.y0 && p <= r.y1,
            None => false,
        };
        for &p in positions.iter().filter(|p| !skipped(**p)).take(TRACK_LIMIT) {
            if legal_positions >= TRACK_TRIES {
                break;
            }
            search.tracks_tried += 1;
            let line = if vertical {
                Rect::new(p - width / 2, die.y0, p - width / 2 + width, die.y1)
            } else {
                Rect::new(die.x0, p - width / 2, die.x1, p - width / 2 + width)
            };
            tried.push((p, line));
            let anchors = self.anchors(ni, layer, vertical, &line);
            if anchors.len() < 2 {
                continue;
            }
            let below = anchors.iter().filter(|a| a.lo <= r0).max_by_key(|a| a.hi);
            let above = anchors.iter().filter(|a| a.hi >= r1).min_by_key(|a| a.lo);
            let mut spans = Vec::new();
            if let (Some(b), Some(a)) = (below, above) {
                if b.lo < a.hi {
                    spans.push((b.lo.min(a.lo), a.hi.max(b.hi)));
                }
            }
            let all = (anchors.iter().map(|a| a.lo).min().unwrap(), anchors.iter().map(|a| a.hi).max().unwrap());
            if !spans.contains(&all) {
                spans.push(all);
            }
            for (s0, s1) in spans {
                let strap = if vertical {
                    Rect::new(line.x0, s0, line.x1, s1)
                } else {
                    Rect::new(s0, line.y0, s1, line.y1)
                };
                let blocks = self.checker.metal(self.design, self.layout, layer, &strap, net);
                if !blocks.is_empty() {
                    search.strap_blocks.extend(blocks);
                    continue;
                }
                legal_positions += 1;
                let mut group = Group {
                    id: 0,
                    kind: GroupKind::Strap,
                    net: ni,
                    spot: spot.id.clone(),
                    wires: vec![(layer, strap)],
                    vias: Vec::new(),
                    gain: 0.0,
                    cost: 0.0,
                };

                // vias at every crossing with the grid above and below
                let mut joints = 0;
                let mut macro_pins = 0;
                for a in anchors.iter().filter(|a| a.hi > s0 && a.lo < s1) {
                    let (vias, pads) = match self.end_vias(ni, layer, &strap, a) {
                        Some(found) => found,
                        None => continue,
                    };
                    if crowds(tech, &group.vias, &vias) {
                        continue;
                    }
                    joints += 1;
                    if a.macro_pin {
                        macro_pins += 1;
                    }
                    group.vias.extend(vias);
                    group.wires.extend(pads);
                }

                // stacks to the rails in the region
                let mut stacks = 0;
                if vertical {
                    let rails = self.rails(ni, &strap, rails_in.y0, rails_in.y1);
                    for rail in rails {
                        search.stacks_tried += 1;
                        let (_, ry) = rail.center();
                        match self.stack_any(ni, p, ry, &rail, layer, &strap) {
                            Ok((vias, _)) if crowds(tech, &group.vias, &vias) => {}
                            Ok((vias, wires)) => {
                                group.vias.extend(vias);
                                group.wires.extend(wires);
                                stacks += 1;
                            }
                            Err(blocks) => search.stack_blocks.extend(blocks),
                        }
                    }
                }
                if joints + stacks < 2 || joints == 0 {
                    continue;
                }
                if macro_pins > 0 && !vertical {
                    group.kind = GroupKind::MacroFeed;
                }
                found.push((stacks, (p - target).abs(), group));
            }
        }

        // Tried tracks less than two pitches apart make one part of the reach. The positions
        // skipped inside the spot's own region leave a gap, and the region is a part of its own.
        search.reach.extend(merge_lines(tried, 2 * tech.layers[layer].pitch.max(1) - 1));

        // the positions that land the most stacks, nearest first among equals
        found.sort_by(|a, b| b.0.cmp(&a.0).then(a.1.cmp(&b.1)));
        for (_, _, mut group) in found.into_iter().take(TRACKS_PER_LAYER * 2) {
            *next_id += 1;
            group.id = *next_id;
            search.groups.push(group);
        }
    }

    /// Rails of the net crossed by a vertical strap within the axis range.
    fn rails(&self, ni: usize, strap: &Rect, r0: i64, r1: i64) -> Vec<Rect> {
        let graph = &self.states[ni].graph;
        let lowest = self.lowest_routing();
        let mut rails = Vec::new();
        if let Some(index) = &graph.conductor_index[lowest] {
            let q = Rect::new(strap.x0, r0.max(strap.y0), strap.x1, r1.min(strap.y1));
            index.query(&q, |j| graph.conductors[j as usize].rect, |j| {
                let c = &graph.conductors[j as usize];
                if c.source == Source::Wire && c.horizontal && c.rect.x0 <= strap.x0 && c.rect.x1 >= strap.x1 {
                    rails.push(c.rect);
                }
            });
        }
        rails.sort_by_key(|r| r.y0);
        rails.dedup();
        rails
    }

    /// A via stack from a rail up to `top_layer` at (x, y), with its landing pads.
    #[allow(clippy::type_complexity)]
    pub fn stack(
        &self,
        ni: usize,
        x: i64,
        y: i64,
        rail: &Rect,
        top_layer: usize,
        top_rect: &Rect,
        small_cuts: i64,
    ) -> Result<(Vec<ViaSpec>, Vec<(usize, Rect)>), Vec<Block>> {
        let tech = &self.design.tech;
        let net = self.net_id(ni);
        let mut vias = Vec::new();
        let mut layer = self.lowest_routing();
        let mut blocks = Vec::new();
        while layer != top_layer {
            let (cut, above) = match self.neighbour(layer, true) {
                Some(n) => n,
                None => return Err(blocks),
            };
            let (size, pitch, _, _) = cut_rule(tech, cut);
            let cols = if size < tech.to_dbu(0.3) { small_cuts } else { 1 };
            let region = Rect::new(x - pitch * 3, y - size * 3, x + pitch * 3, y + size * 3);
            let mut via = match ViaSpec::fit(tech, cut, &region.expand(tech.to_dbu(2.0)), 1, cols) {
                Some(v) => v,
                None => return Err(blocks),
            };
            via.x = x;
            via.y = y;
            if layer == self.lowest_routing() && !rail.contains(&via.bottom()) {
                return Err(blocks);
            }
            if above == top_layer && !top_rect.contains(&via.top()) {
                return Err(blocks);
            }
            for c in via.cuts() {
                blocks.extend(self.checker.cut(self.design, self.layout, cut, &c, net));
            }
            vias.push(via);
            layer = above;
        }

        // one rectangular pad per landing layer, grown to the minimum area
        let mut wires = Vec::new();
        for k in 0..vias.len().saturating_sub(1) {
            let pad_layer = tech.layers[vias[k].cut_layer].above.unwrap();
            let pad = self.pad(pad_layer, vias[k].top().union(&vias[k + 1].bottom()));
            blocks.extend(self.checker.metal(self.design, self.layout, pad_layer, &pad, net));
            wires.push((pad_layer, pad));
        }
        if blocks.is_empty() {
            Ok((vias, wires))
        } else {
            Err(blocks)
        }
    }

    /// The first legal stack among a few variants: two cuts then one per small cut layer,
    /// centred on the strap or shifted by one site either way.
    #[allow(clippy::type_complexity)]
    pub fn stack_any(
        &self,
        ni: usize,
        x: i64,
        y: i64,
        rail: &Rect,
        top_layer: usize,
        top_rect: &Rect,
    ) -> Result<(Vec<ViaSpec>, Vec<(usize, Rect)>), Vec<Block>> {
        let shift = self.design.site_width / 2;
        let mut first_blocks = None;
        for (cuts, dx) in [(2, 0), (1, 0), (2, -shift), (2, shift), (1, -shift), (1, shift)] {
            match self.stack(ni, x + dx, y, rail, top_layer, top_rect, cuts) {
                Ok(found) => return Ok(found),
                Err(blocks) => {
                    if first_blocks.is_none() {
                        first_blocks = Some(blocks);
                    }
                }
            }
        }
        Err(first_blocks.unwrap_or_default())
    }

    /// Missing stacks under existing straps of the net that cross rails in the region.
    fn stacks(&self, spot: &Spot, region: &Rect, next_id: &mut u32, search: &mut Search) {
        let ni = spot.net;
        let net = self.net_id(ni);
        let graph = &self.states[ni].graph;
        let tech = &self.design.tech;
        let lowest = self.lowest_routing();
        let via1 = match self.neighbour(lowest, true) {
            Some((c, _)) => c,
            None => return,
        };
        for (layer, index) in graph.conductor_index.iter().enumerate() {
            let index = match index {
                Some(i) if layer > lowest + 1 && tech.layers[layer].routing => i,
                _ => continue,
            };
            let mut straps = Vec::new();
            index.query(region, |j| graph.conductors[j as usize].rect, |j| {
                let c = &graph.conductors[j as usize];
                if matches!(c.source, Source::Wire | Source::Added { .. }) && !c.horizontal && c.rect.height() > 10 * c.width() {
                    straps.push(c.rect);
                }
            });
            for strap in straps {
                let mut group = Group {
                    id: 0,
                    kind: GroupKind::Stack,
                    net: ni,
                    spot: spot.id.clone(),
                    wires: Vec::new(),
                    vias: Vec::new(),
                    gain: 0.0,
                    cost: 0.0,
                };
                let (x, _) = strap.center();
                for rail in self.rails(ni, &strap, region.y0, region.y1) {
                    let crossing = rail.intersection(&strap).unwrap();
                    let mut present = false;
                    self.layout.query(via1, &crossing, |s| {
                        if s.net == net && matches!(s.kind, Kind::Cut | Kind::Added) {
                            present = true;
                        }
                    });
                    if present {
                        continue;
                    }
                    search.stacks_tried += 1;
                    match self.stack_any(ni, x, rail.center().1, &rail, layer, &strap) {
                        Ok((vias, _)) if crowds(tech, &group.vias, &vias) => {}
                        Ok((vias, wires)) => {
                            group.vias.extend(vias);
                            group.wires.extend(wires);
                        }
                        Err(blocks) => search.stack_blocks.extend(blocks),
                    }
                }
                if !group.vias.is_empty() {
                    *next_id += 1;
                    group.id = *next_id;
                    search.groups.push(group);
                }
            }
        }
    }

    /// Extra cuts beside an overloaded via, inside the two shapes that it joins.
    fn reinforce(&self, spot: &Spot, next_id: &mut u32, search: &mut Search) {
        let ni = spot.net;
        let net = self.net_id(ni);
        let state = &self.states[ni];
        let edge = match spot.edge {
            Some(e) if e < state.graph.edges.len() => e,
            _ => return,
        };
        let e = &state.graph.edges[edge];
        let cut = match e.kind {
            EdgeKind::Via { layer, .. } => layer,
            _ => return,
        };
        let tech = &self.design.tech;
        let (a, b) = (state.graph.nodes[e.a as usize], state.graph.nodes[e.b as usize]);
        let (x, y) = ((a.x + b.x) / 2, (a.y + b.y) / 2);
        let below = tech.layers[cut].below.unwrap();
        let above = tech.layers[cut].above.unwrap();
        let largest = |layer: usize| -> Option<Rect> {
            let index = state.graph.conductor_index[layer].as_ref()?;
            let mut best: Option<Rect> = None;
            index.query(&Rect::new(x, y, x, y), |j| state.graph.conductors[j as usize].rect, |j| {
                let r = state.graph.conductors[j as usize].rect;
                if best.map(|b| r.area() > b.area()).unwrap_or(true) {
                    best = Some(r);
                }
            });
            best
        };
        let (rb, rt) = match (largest(below), largest(above)) {
            (Some(rb), Some(rt)) => (rb, rt),
            _ => return,
        };
        let region = match rb.intersection(&rt) {
            Some(r) => r,
            None => return,
        };
        let full = match ViaSpec::fit(tech, cut, &region, 20, 20) {
            Some(v) => v,
            None => return,
        };

        // keep the cuts that clear every existing cut, as rows of single-row arrays
        let mut group = Group {
            id: 0,
            kind: GroupKind::Reinforce,
            net: ni,
            spot: spot.id.clone(),
            wires: Vec::new(),
            vias: Vec::new(),
            gain: 0.0,
            cost: 0.0,
        };
        let cuts = full.cuts();
        for row in 0..full.rows {
            let mut run: Vec<Rect> = Vec::new();
            let flush = |run: &mut Vec<Rect>, group: &mut Group| {
                if run.is_empty() {
                    return;
                }
                let bbox = run.iter().skip(1).fold(run[0], |a, c| a.union(c));
                let (cx, cy) = bbox.center();
                group.vias.push(ViaSpec { rows: 1, cols: run.len() as i64, x: cx, y: cy, ..full.clone() });
                run.clear();
            };
            for col in 0..full.cols {
                let c = cuts[(row * full.cols + col) as usize];
                let free = self.checker.cut(self.design, self.layout, cut, &c, net).is_empty();
                if free {
                    run.push(c);
                } else {
                    flush(&mut run, &mut group);
                }
            }
            flush(&mut run, &mut group);
        }
        group.vias.retain(|v| rb.contains(&v.bottom()) && rt.contains(&v.top()));
        if !group.vias.is_empty() {
            *next_id += 1;
            group.id = *next_id;
            search.groups.push(group);
        }
    }
}
