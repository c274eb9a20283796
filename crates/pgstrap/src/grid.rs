// =============================================================================
// grid.rs — resistive graph of one supply net
// =============================================================================

use crate::design::Design;
use crate::error::{Error, Result};
use crate::geom::{Rect, Transform};
use crate::index::BinIndex;
use crate::layout::{via_instance, ViaInstance};
use crate::lef::PinUse;
use crate::network::{Network, NodeKind};
use std::collections::HashMap;

#[derive(Debug, Clone, Copy, PartialEq, Eq)]
pub enum Source {
    Wire,
    Pad,
    MacroPin { component: u32, pin: u16 },
    Added { group: u32 },
}

#[derive(Debug, Clone)]
pub struct Conductor {
    pub layer: usize,
    pub rect: Rect,
    pub horizontal: bool,
    pub compact: bool,
    pub source: Source,
    /// (coordinate along the axis, node), sorted
    pub points: Vec<(i64, u32)>,
    /// chain edges along the axis: (from, to, edge)
    pub segments: Vec<(i64, i64, u32)>,
}

impl Conductor {
    pub fn axis(&self, x: i64, y: i64) -> i64 {
        if self.horizontal {
            x
        } else {
            y
        }
    }

    pub fn width(&self) -> i64 {
        self.rect.min_side()
    }

    pub fn position(&self, coord: i64) -> (i64, i64) {
        let (cx, cy) = self.rect.center();
        if self.horizontal {
            (coord, cy)
        } else {
            (cx, coord)
        }
    }
}

#[derive(Debug, Clone, Copy, PartialEq)]
pub enum EdgeKind {
    Wire { layer: usize, width: i64, conductor: u32 },
    Via { layer: usize, cuts: u32, group: u32 },
    /// a cell terminal's link to the grid node under its pin, in openroad's network
    Link,
}

#[derive(Debug, Clone, Copy)]
pub struct Edge {
    pub a: u32,
    pub b: u32,
    pub g: f64,
    pub kind: EdgeKind,
}

#[derive(Debug, Clone, Copy)]
pub struct Node {
    pub layer: usize,
    pub x: i64,
    pub y: i64,
}

/// Metal added by edit groups, built into the graph like the DEF's own.
#[derive(Debug, Clone, Default)]
pub struct Extra {
    pub wires: Vec<(usize, Rect, u32)>,
    pub vias: Vec<(ViaInstance, u32)>,
}

pub const NO_GROUP: u32 = u32::MAX;

pub struct NetGraph {
    pub net: u32,
    pub name: String,
    pub ground: bool,
    pub volts: f64,
    pub nodes: Vec<Node>,
    pub fixed: Vec<bool>,
    pub edges: Vec<Edge>,
    pub conductors: Vec<Conductor>,
    pub conductor_index: Vec<Option<BinIndex>>,
    /// per mode, amps drawn at each node
    pub loads: Vec<Vec<f64>>,
    /// per component, the nodes where it draws current
    pub instance_nodes: Vec<(u32, Vec<u32>)>,
    /// per node, the macro component whose pin it lies on
    pub macro_node: Vec<u32>,
    /// per node, the edit group whose metal it lies on
    pub node_group: Vec<u32>,
}

struct UnionFind {
    parent: Vec<u32>,
}

impl UnionFind {
    fn find(&mut self, mut x: u32) -> u32 {
        while self.parent[x as usize] != x {
            let p = self.parent[x as usize];
            self.parent[x as usize] = self.parent[p as usize];
            x = p;
        }
        x
    }

    fn union(&mut self, a: u32, b: u32) {
        let (ra, rb) = (self.find(a), self.find(b));
        if ra != rb {
            self.parent[ra.max(rb) as usize] = ra.min(rb);
        }
    }

    fn push(&mut self) -> u32 {
        let id = self.parent.len() as u32;
        self.parent.push(id);
        id
    }
}

struct Builder {
    conductors: Vec<Conductor>,
    /// (conductor, coordinate) of every point element
    elements: Vec<(u32, i64)>,
    uf: UnionFind,
    fixed_elements: Vec<u32>,
    vias: Vec<(u32, u32, usize, u32, u32)>,
    /// elements that lie on no conductor, with their node
    placed: HashMap<u32, Node>,
}

impl Builder {
    fn point(&mut self, conductor: u32, x: i64, y: i64) -> u32 {
        let c = &mut self.conductors[conductor as usize];
        let coord = c.axis(x, y).clamp(c.axis(c.rect.x0, c.rect.y0), c.axis(c.rect.x1, c.rect.y1));
        let e = self.uf.push();
        c.points.push((coord, e));
        self.elements.push((conductor, coord));
        e
    }

    fn conductor(&mut self, layer: usize, rect: Rect, source: Source, compact_length: i64) -> u32 {
        let horizontal = rect.is_horizontal();
        let length = rect.width().max(rect.height());
        let compact = length <= compact_length || rect.width().min(rect.height()) * 2 >= length;
        self.conductors.push(Conductor { layer, rect, horizontal, compact, source, points: Vec::new(), segments: Vec::new() });
        (self.conductors.len() - 1) as u32
    }
}

impl NetGraph {
    pub fn build(design: &Design, net: u32, extra: &Extra, strict: bool) -> Result<NetGraph> {
        let tech = &design.tech;
        let def = &design.def;
        let name = design.layout.net_name(net).to_string();
        let supply = design.sidecar.supply(&name).unwrap();
        let compact_length = tech.to_dbu(3.0);
        let mut b = Builder {
            conductors: Vec::new(),
            elements: Vec::new(),
            uf: UnionFind { parent: Vec::new() },
            fixed_elements: Vec::new(),
            vias: Vec::new(),
            placed: HashMap::new(),
        };
        let network = design.networks.get(&name);

        // wires and vias of the DEF and of the edit groups
        let mut via_list: Vec<(ViaInstance, u32)> = Vec::new();
        for n in def.special_nets.iter().chain(def.nets.iter()).filter(|n| n.name == name) {
            for w in &n.wires {
                let layer = tech.layer_id(&w.layer).unwrap();
                if tech.layers[layer].routing && w.rect.width() > 0 && w.rect.height() > 0 {
                    b.conductor(layer, w.rect, Source::Wire, compact_length);
                }
            }
            // openroad's network holds the DEF's vias already
            if network.is_some() {
                continue;
            }
            for v in &n.vias {
                if let Some(inst) = via_instance(tech, def, &v.via, v.x, v.y) {
                    via_list.push((inst, NO_GROUP));
                }
            }
        }
        for (layer, rect, group) in &extra.wires {
            b.conductor(*layer, *rect, Source::Added { group: *group }, compact_length);
        }
        via_list.extend(extra.vias.iter().cloned());
        for (v, group) in &via_list {
            let below = tech.layers[v.cut_layer].below.unwrap();
            let above = tech.layers[v.cut_layer].above.unwrap();
            let source = if *group == NO_GROUP { Source::Pad } else { Source::Added { group: *group } };
            let bottom = v.bottom.iter().skip(1).fold(v.bottom.first().copied().unwrap_or(v.cut_box()), |a, r| a.union(r));
            let top = v.top.iter().skip(1).fold(v.top.first().copied().unwrap_or(v.cut_box()), |a, r| a.union(r));
            let cb = b.conductor(below, bottom, source, compact_length);
            let ct = b.conductor(above, top, source, compact_length);
            let (x, y) = v.cut_box().center();
            let eb = b.point(cb, x, y);
            let et = b.point(ct, x, y);
            b.vias.push((eb, et, v.cut_layer, v.cuts.len() as u32, *group));
        }

        // macro supply pins on this net
        let mut macro_pins: Vec<(u32, u16, u32)> = Vec::new();
        for (ci, c) in def.components.iter().enumerate() {
            if !c.placed {
                continue;
            }
            let m = match tech.lef.macros.get(&c.master) {
                Some(m) if m.is_block() => m,
                _ => continue,
            };
            let t = Transform { x: c.x, y: c.y, w: tech.to_dbu(m.width), h: tech.to_dbu(m.height), orient: c.orient };
            for (pi, pin) in m.pins.iter().enumerate() {
                if design.layout.pin_net(ci as u32, &pin.name) != Some(net) {
                    continue;
                }
                for port in &pin.ports {
                    for g in port {
                        let layer = match tech.layer_id(&g.layer) {
                            Some(l) if tech.layers[l].routing => l,
                            _ => continue,
                        };
                        for r in &g.rects {
                            let local = Rect::new(
                                tech.to_dbu(r[0] + m.origin.0),
                                tech.to_dbu(r[1] + m.origin.1),
                                tech.to_dbu(r[2] + m.origin.0),
                                tech.to_dbu(r[3] + m.origin.1),
                            );
                            let id = b.conductor(
                                layer,
                                t.rect(&local),
                                Source::MacroPin { component: ci as u32, pin: pi as u16 },
                                compact_length,
                            );
                            macro_pins.push((ci as u32, pi as u16, id));
                        }
                    }
                }
            }
        }

        // index of the conductors by layer
        let area = design.layout.area.expand(tech.to_dbu(50.0));
        let mut conductor_index: Vec<Option<BinIndex>> = vec![None; tech.layers.len()];
        for (i, c) in b.conductors.iter().enumerate() {
            let index = conductor_index[c.layer].get_or_insert_with(|| BinIndex::new(area, tech.to_dbu(20.0)));
            index.insert(i as u32, &c.rect);
        }

        // joints between touching conductors of one layer
        let count = b.conductors.len();
        let mut joints: Vec<(u32, u32, i64, i64)> = Vec::new();
        for i in 0..count {
            let ci = b.conductors[i].clone();
            let index = conductor_index[ci.layer].as_ref().unwrap();
            let conductors = &b.conductors;
            index.query(&ci.rect, |j| conductors[j as usize].rect, |j| {
                if (j as usize) <= i {
                    return;
                }
                let cj = &conductors[j as usize];
                let added = |c: &Conductor| matches!(c.source, Source::Added { .. });
                if network.is_some() && !added(&ci) && !added(cj) {
                    return;
                }
                if let Some(x) = ci.rect.intersection(&cj.rect) {
                    if x.width() > 0 || x.height() > 0 {
                        let (px, py) = x.center();
                        joints.push((i as u32, j, px, py));
                    }
                }
            });
        }
        for (i, j, x, y) in joints {
            let ei = b.point(i, x, y);
            let ej = b.point(j, x, y);
            b.uf.union(ei, ej);
        }

        // feeds
        let mut feed_hits: Vec<(u32, Rect)> = Vec::new();
        for f in design.sidecar.feeds.iter().filter(|f| f.net == name && network.is_none()) {
            let layer = tech.layer_id(&f.layer).unwrap();
            if let Some(index) = &conductor_index[layer] {
                let mut hits = Vec::new();
                let conductors = &b.conductors;
                index.query(&f.rect, |j| conductors[j as usize].rect, |j| {
                    if let Some(x) = conductors[j as usize].rect.intersection(&f.rect) {
                        hits.push((j, x.center()));
                    }
                });
                for (j, (x, y)) in hits {
                    let e = b.point(j, x, y);
                    b.fixed_elements.push(e);
                    feed_hits.push((j, f.rect));
                }
            }
        }

        // cell taps
        let mut taps: Vec<(u32, u32)> = Vec::new();
        let mut missing: Vec<(u32, String)> = Vec::new();
        for (ci, c) in def.components.iter().enumerate() {
            if !c.placed || network.is_some() {
                continue;
            }
            let m = match tech.lef.macros.get(&c.master) {
                Some(m) if !m.is_block() => m,
                _ => continue,
            };
            let t = Transform { x: c.x, y: c.y, w: tech.to_dbu(m.width), h: tech.to_dbu(m.height), orient: c.orient };
            for pin in &m.pins {
                if pin.usage != PinUse::Power && pin.usage != PinUse::Ground {
                    continue;
                }
                if design.layout.pin_net(ci as u32, &pin.name) != Some(net) {
                    continue;
                }
                let mut best: Option<(f64, u32, i64, i64)> = None;
                for port in &pin.ports {
                    for g in port {
                        let layer = match tech.layer_id(&g.layer) {
                            Some(l) => l,
                            None => continue,
                        };
                        let index = match &conductor_index[layer] {
                            Some(index) => index,
                            None => continue,
                        };
                        for r in &g.rects {
                            let local = Rect::new(
                                tech.to_dbu(r[0] + m.origin.0),
                                tech.to_dbu(r[1] + m.origin.1),
                                tech.to_dbu(r[2] + m.origin.0),
                                tech.to_dbu(r[3] + m.origin.1),
                            );
                            let placed = t.rect(&local);
                            let conductors = &b.conductors;
                            index.query(&placed, |j| conductors[j as usize].rect, |j| {
                                if let Some(x) = conductors[j as usize].rect.intersection(&placed) {
                                    let area = x.area() + 1.0;
                                    if best.map(|bst| area > bst.0).unwrap_or(true) {
                                        let (px, py) = x.center();
                                        best = Some((area, j, px, py));
                                    }
                                }
                            });
                        }
                    }
                }
                match best {
                    Some((_, j, x, y)) => {
                        let e = b.point(j, x, y);
                        taps.push((ci as u32, e));
                    }
                    None => missing.push((ci as u32, pin.name.clone())),
                }
            }
        }

        let base_count = b.conductors.len();
        let mut network_edges: Vec<(u32, u32, f64, EdgeKind)> = Vec::new();
        let mut network_segments: Vec<Vec<(i64, i64, u32, u32, f64)>> = vec![Vec::new(); base_count];
        let mut terminal_elements: Vec<u32> = Vec::new();
        if let Some(network) = network {
            attach_network(design, network, &mut b, &conductor_index, &mut network_edges, &mut network_segments, &mut terminal_elements)?;
        }

        // a wire or pad without any joint still gets a node, so an unfed piece cannot hide
        for i in 0..b.conductors.len() {
            if network.is_some() && !matches!(b.conductors[i].source, Source::Added { .. }) {
                continue;
            }
            if b.conductors[i].points.is_empty() && !matches!(b.conductors[i].source, Source::MacroPin { .. }) {
                let (x, y) = b.conductors[i].rect.center();
                b.point(i as u32, x, y);
            }
        }

        // points along each conductor: merge within one site, chain the rest
        let merge = design.site_width - 1;
        let mut chain: Vec<(u32, u32, f64, usize, i64, u32, i64, i64)> = Vec::new();
        for (ci, c) in b.conductors.iter_mut().enumerate() {
            if c.points.is_empty() {
                continue;
            }
            c.points.sort();
            if network.is_some() && ci < base_count {
                if !matches!(c.source, Source::Added { .. }) {
                    split_segments(c, &mut network_segments[ci], &mut b.uf, &b.placed, merge, &mut chain, ci as u32, tech.layers[c.layer].sheet_resistance);
                    continue;
                }
            }
            if c.compact {
                let first = c.points[0].1;
                for k in 1..c.points.len() {
                    b.uf.union(first, c.points[k].1);
                }
                continue;
            }
            let mut anchor = c.points[0];
            let mut previous_kept = c.points[0];
            for k in 1..c.points.len() {
                let p = c.points[k];
                if p.0 - anchor.0 <= merge {
                    b.uf.union(anchor.1, p.1);
                } else {
                    let length = (p.0 - previous_kept.0) as f64;
                    let r = tech.layers[c.layer].sheet_resistance * length / c.width() as f64;
                    chain.push((previous_kept.1, p.1, 1.0 / r.max(1e-9), c.layer, c.width(), ci as u32, previous_kept.0, p.0));
                    anchor = p;
                    previous_kept = p;
                }
            }
        }

        // nodes from the union-find roots
        let element_count = b.uf.parent.len();
        let mut node_of = vec![u32::MAX; element_count];
        let mut nodes: Vec<Node> = Vec::new();
        for e in 0..element_count as u32 {
            let root = b.uf.find(e);
            if node_of[root as usize] == u32::MAX {
                node_of[root as usize] = nodes.len() as u32;
                match b.placed.get(&root) {
                    Some(node) => nodes.push(*node),
                    None => {
                        let (conductor, coord) = b.elements[root as usize];
                        let c = &b.conductors[conductor as usize];
                        let (x, y) = c.position(coord);
                        nodes.push(Node { layer: c.layer, x, y });
                    }
                }
            }
            node_of[e as usize] = node_of[root as usize];
        }
        for c in b.conductors.iter_mut() {
            for p in c.points.iter_mut() {
                p.1 = node_of[p.1 as usize];
            }
        }

        let mut edges: Vec<Edge> = Vec::new();
        for (ea, eb, g, layer, width, conductor, from, to) in chain {
            let (a, bn) = (node_of[ea as usize], node_of[eb as usize]);
            if a != bn {
                b.conductors[conductor as usize].segments.push((from, to, edges.len() as u32));
                edges.push(Edge { a, b: bn, g, kind: EdgeKind::Wire { layer, width, conductor } });
            }
        }
        for (ea, eb, cut_layer, cuts, group) in &b.vias {
            let (a, bn) = (node_of[*ea as usize], node_of[*eb as usize]);
            if a != bn {
                let r = tech.layers[*cut_layer].cut_resistance / (*cuts).max(1) as f64;
                edges.push(Edge { a, b: bn, g: 1.0 / r.max(1e-9), kind: EdgeKind::Via { layer: *cut_layer, cuts: *cuts, group: *group } });
            }
        }
        for (ea, eb, g, kind) in &network_edges {
            let (a, bn) = (node_of[*ea as usize], node_of[*eb as usize]);
            if a != bn {
                edges.push(Edge { a, b: bn, g: *g, kind: *kind });
            }
        }
        let terminal_nodes: Vec<u32> = terminal_elements.iter().map(|e| node_of[*e as usize]).collect();
        let mut fixed = vec![false; nodes.len()];
        for e in &b.fixed_elements {
            fixed[node_of[*e as usize] as usize] = true;
        }

        // every node of a fed conductor that lies within the feed rectangle is held too
        for (j, rect) in &feed_hits {
            let c = &b.conductors[*j as usize];
            let (lo, hi) = if c.horizontal { (rect.x0, rect.x1) } else { (rect.y0, rect.y1) };
            for (coord, node) in &c.points {
                if *coord >= lo && *coord <= hi {
                    fixed[*node as usize] = true;
                }
            }
        }

        let taps: Vec<(u32, u32)> = taps.iter().map(|(c, e)| (*c, node_of[*e as usize])).collect();
        let mut graph = NetGraph {
            net,
            name: name.clone(),
            ground: supply.ground,
            volts: supply.volts,
            nodes,
            fixed,
            edges,
            conductors: b.conductors,
            conductor_index,
            loads: Vec::new(),
            instance_nodes: Vec::new(),
            macro_node: Vec::new(),
            node_group: Vec::new(),
        };
        graph.node_group = vec![NO_GROUP; graph.nodes.len()];
        for c in &graph.conductors {
            if let Source::Added { group } = c.source {
                for p in &c.points {
                    graph.node_group[p.1 as usize] = group;
                }
            }
        }
        // without edit groups, or when a piece holds no group's metal, an unfed piece is an input error
        if strict || graph.unfed_pieces().iter().any(|(node, _, _)| graph.piece_groups(*node).is_empty()) {
            graph.check_connected(design)?;
        }
        match network {
            Some(network) => graph.assign_network_loads(design, network, &terminal_nodes, &macro_pins)?,
            None => graph.assign_loads(design, &taps, &macro_pins, &missing)?,
        }
        Ok(graph)
    }

    /// Pieces of the graph that no path joins to a feed, each as (first node, bounding box, node count).
    pub fn unfed_pieces(&self) -> Vec<(u32, Rect, usize)> {
        let n = self.nodes.len();
        let mut adjacency_start = vec![0u32; n + 1];
        for e in &self.edges {
            adjacency_start[e.a as usize + 1] += 1;
            adjacency_start[e.b as usize + 1] += 1;
        }
        for i in 0..n {
            adjacency_start[i + 1] += adjacency_start[i];
        }
        let mut fill = adjacency_start.clone();
        let mut adjacency = vec![0u32; adjacency_start[n] as usize];
        for e in &self.edges {
            adjacency[fill[e.a as usize] as usize] = e.b;
            fill[e.a as usize] += 1;
            adjacency[fill[e.b as usize] as usize] = e.a;
            fill[e.b as usize] += 1;
        }
        let mut seen = vec![false; n];
        let mut stack: Vec<u32> = (0..n as u32).filter(|i| self.fixed[*i as usize]).collect();
        for s in &stack {
            seen[*s as usize] = true;
        }
        let walk = |stack: &mut Vec<u32>, seen: &mut Vec<bool>, mut visit: Box<dyn FnMut(u32) + '_>| {
            while let Some(v) = stack.pop() {
                visit(v);
                for k in adjacency_start[v as usize]..adjacency_start[v as usize + 1] {
                    let w = adjacency[k as usize];
                    if !seen[w as usize] {
                        seen[w as usize] = true;
                        stack.push(w);
                    }
                }
            }
        };
        walk(&mut stack, &mut seen, Box::new(|_| {}));
        let mut pieces = Vec::new();
        for start in 0..n as u32 {
            if seen[start as usize] {
                continue;
            }
            seen[start as usize] = true;
            let mut stack = vec![start];
            let first = self.nodes[start as usize];
            let mut bbox = Rect::new(first.x, first.y, first.x, first.y);
            let mut count = 0usize;
            walk(
                &mut stack,
                &mut seen,
                Box::new(|v| {
                    let node = self.nodes[v as usize];
                    bbox = bbox.union(&Rect::new(node.x, node.y, node.x, node.y));
                    count += 1;
                }),
            );
            pieces.push((start, bbox, count));
        }
        pieces
    }

    /// Edit groups with metal in the piece that holds `start`.
    pub fn piece_groups(&self, start: u32) -> Vec<u32> {
        let n = self.nodes.len();
        let mut adjacency: Vec<Vec<u32>> = vec![Vec::new(); n];
        for e in &self.edges {
            adjacency[e.a as usize].push(e.b);
            adjacency[e.b as usize].push(e.a);
        }
        let mut seen = vec![false; n];
        let mut stack = vec![start];
        seen[start as usize] = true;
        let mut groups = Vec::new();
        while let Some(v) = stack.pop() {
            if self.node_group[v as usize] != NO_GROUP {
                groups.push(self.node_group[v as usize]);
            }
            for w in &adjacency[v as usize] {
                if !seen[*w as usize] {
                    seen[*w as usize] = true;
                    stack.push(*w);
                }
            }
        }
        groups.sort();
        groups.dedup();
        groups
    }

    fn check_connected(&self, design: &Design) -> Result<()> {
        if !self.fixed.iter().any(|f| *f) {
            return Err(Error::input(format!(
                "net {}: no FEED rectangle touches a shape of the net on its layer",
                self.name
            )));
        }
        if let Some((node, bbox, count)) = self.unfed_pieces().first() {
            let n = self.nodes[*node as usize];
            let tech = &design.tech;
            return Err(Error::input(format!(
                "net {}: supply piece with no path to a feed on layer {} at ({:.3} {:.3}) um, spanning ({:.3} {:.3}) to ({:.3} {:.3}) um, {} nodes",
                self.name,
                tech.layers[n.layer].name,
                tech.um(n.x),
                tech.um(n.y),
                tech.um(bbox.x0),
                tech.um(bbox.y0),
                tech.um(bbox.x1),
                tech.um(bbox.y1),
                count
            )));
        }
        Ok(())
    }

    fn assign_loads(
        &mut self,
        design: &Design,
        taps: &[(u32, u32)],
        macro_pins: &[(u32, u16, u32)],
        missing: &[(u32, String)],
    ) -> Result<()> {
        let tech = &design.tech;
        let modes = design.modes.len();
        let n = self.nodes.len();
        let mut loads = vec![vec![0.0; n]; modes];
        let mut instance_nodes: Vec<(u32, Vec<u32>)> = Vec::new();
        self.macro_node = vec![u32::MAX; n];

        // standard cells: equal share per supply pin on this net
        let mut pin_count: std::collections::HashMap<u32, usize> = std::collections::HashMap::new();
        for (ci, _) in taps {
            *pin_count.entry(*ci).or_default() += 1;
        }
        for (ci, _) in missing {
            *pin_count.entry(*ci).or_default() += 1;
        }
        for (ci, pin) in missing {
            if design.currents[*ci as usize].iter().any(|a| *a != 0.0) {
                let c = &design.def.components[*ci as usize];
                return Err(Error::input(format!(
                    "net {}: supply pin {} of instance {} at ({:.3} {:.3}) um touches no shape of the net, so it has no path to a feed",
                    self.name,
                    pin,
                    c.name,
                    tech.um(c.x),
                    tech.um(c.y)
                )));
            }
        }
        let mut last: Option<u32> = None;
        for (ci, e) in taps {
            let share = 1.0 / pin_count[ci] as f64;
            for (m, load) in loads.iter_mut().enumerate() {
                load[*e as usize] += design.currents[*ci as usize][m] * share;
            }
            if last == Some(*ci) {
                instance_nodes.last_mut().unwrap().1.push(*e);
            } else {
                instance_nodes.push((*ci, vec![*e]));
            }
            last = Some(*ci);
        }

        // macros: only the supply pins that the Liberty names, then by shape area
        let mut by_component: std::collections::BTreeMap<u32, Vec<(u16, u32)>> = std::collections::BTreeMap::new();
        for (ci, pi, conductor) in macro_pins {
            by_component.entry(*ci).or_default().push((*pi, *conductor));
        }
        for (ci, shapes) in by_component {
            let c = &design.def.components[ci as usize];
            let m = &tech.lef.macros[&c.master];
            let mut pins: Vec<u16> = shapes.iter().map(|s| s.0).collect();
            pins.sort();
            pins.dedup();
            let mut all_nodes: Vec<u32> = Vec::new();
            for (_, conductor) in &shapes {
                for p in &self.conductors[*conductor as usize].points {
                    all_nodes.push(p.1);
                    self.macro_node[p.1 as usize] = ci;
                }
            }
            all_nodes.sort();
            all_nodes.dedup();
            let draws = design.currents[ci as usize].iter().any(|a| *a != 0.0);
            if !draws {
                instance_nodes.push((ci, all_nodes));
                continue;
            }
            let chosen: Vec<u16> = match design.liberty.related.get(&c.master) {
                Some(related) => pins
                    .iter()
                    .copied()
                    .filter(|pi| related.contains(m.pins[*pi as usize].name.trim_end_matches('!')))
                    .collect(),
                None => {
                    if pins.len() > 1 {
                        return Err(Error::input(format!(
                            "instance {} ({}) has {} supply pins on net {} and no --liberty names its related pins",
                            c.name,
                            c.master,
                            pins.len(),
                            self.name
                        )));
                    }
                    pins.clone()
                }
            };
            if chosen.is_empty() {
                instance_nodes.push((ci, all_nodes));
                continue;
            }
            let share_pin = 1.0 / chosen.len() as f64;
            let mut used: Vec<u32> = Vec::new();
            for pi in &chosen {
                let pin_shapes: Vec<u32> = shapes
                    .iter()
                    .filter(|s| s.0 == *pi && !self.conductors[s.1 as usize].points.is_empty())
                    .map(|s| s.1)
                    .collect();
                let total: f64 = pin_shapes.iter().map(|s| self.conductors[*s as usize].rect.area()).sum();
                if pin_shapes.is_empty() || total <= 0.0 {
                    return Err(Error::input(format!(
                        "net {}: supply pin {} of instance {} touches no shape of the grid, so it has no path to a feed",
                        self.name, m.pins[*pi as usize].name, c.name
                    )));
                }
                for s in pin_shapes {
                    let conductor = &self.conductors[s as usize];
                    let mut nodes: Vec<u32> = conductor.points.iter().map(|p| p.1).collect();
                    nodes.sort();
                    nodes.dedup();
                    let share = share_pin * conductor.rect.area() / total / nodes.len() as f64;
                    for node in &nodes {
                        for (mi, load) in loads.iter_mut().enumerate() {
                            load[*node as usize] += design.currents[ci as usize][mi] * share;
                        }
                        used.push(*node);
                    }
                }
            }
            used.sort();
            used.dedup();
            instance_nodes.push((ci, used));
        }
        self.loads = loads;
        self.instance_nodes = instance_nodes;
        Ok(())
    }
}

// -----------------------------------------------------------------------------
// openroad's network
// -----------------------------------------------------------------------------

/// Elements for the network's nodes, held where they are sources, and its resistors as edges:
/// one layer's resistors as segments of the DEF shape that holds both ends, so that new metal
/// can split them, the others as vias and terminal links. Returns the element of each terminal.
#[allow(clippy::too_many_arguments)]
fn attach_network(
    design: &Design,
    network: &Network,
    b: &mut Builder,
    index: &[Option<BinIndex>],
    edges: &mut Vec<(u32, u32, f64, EdgeKind)>,
    segments: &mut [Vec<(i64, i64, u32, u32, f64)>],
    terminals: &mut Vec<u32>,
) -> Result<()> {
    let tech = &design.tech;
    let base_count = segments.len();
    let is_base = |b: &Builder, j: u32| (j as usize) < base_count && !matches!(b.conductors[j as usize].source, Source::Added { .. });

    let mut element = Vec::with_capacity(network.nodes.len());
    let mut layer_of = Vec::with_capacity(network.nodes.len());
    for node in &network.nodes {
        let layer = tech
            .layer_id(&node.layer)
            .ok_or_else(|| Error::input(format!("{}: node on layer {}, which the LEF does not define", node.place, node.layer)))?;
        let e = b.uf.push();
        b.elements.push((u32::MAX, 0));
        b.placed.insert(e, Node { layer, x: node.x, y: node.y });
        element.push(e);
        layer_of.push(layer);
    }
    for node in &network.sources {
        b.fixed_elements.push(element[*node as usize]);
    }

    // grid nodes on the shapes under them
    for (k, node) in network.nodes.iter().enumerate() {
        if node.kind == NodeKind::Terminal {
            continue;
        }
        let Some(layer_index) = &index[layer_of[k]] else { continue };
        let mut hits = Vec::new();
        layer_index.query(&Rect::new(node.x, node.y, node.x, node.y), |j| b.conductors[j as usize].rect, |j| {
            if is_base(b, j) && b.conductors[j as usize].rect.contains_point(node.x, node.y) {
                hits.push(j);
            }
        });
        for j in hits {
            let c = &mut b.conductors[j as usize];
            let coord = c.axis(node.x, node.y);
            c.points.push((coord, element[k]));
        }
    }

    for (a, z, ohms) in &network.resistors {
        let (na, nz) = (&network.nodes[*a as usize], &network.nodes[*z as usize]);
        let (ea, ez) = (element[*a as usize], element[*z as usize]);
        let g = 1.0 / ohms.max(1e-9);
        if na.kind == NodeKind::Terminal || nz.kind == NodeKind::Terminal {
            edges.push((ea, ez, g, EdgeKind::Link));
            continue;
        }
        let (la, lz) = (layer_of[*a as usize], layer_of[*z as usize]);
        if la != lz {
            let cut = tech.layers.iter().position(|l| {
                !l.routing && ((l.below == Some(la) && l.above == Some(lz)) || (l.below == Some(lz) && l.above == Some(la)))
            });
            let Some(cut) = cut else {
                return Err(Error::input(format!(
                    "{}: a resistor joins {} and {}, which no cut layer joins",
                    na.place, na.layer, nz.layer
                )));
            };
            let cuts = ((tech.layers[cut].cut_resistance / ohms.max(1e-9)).round() as u32).max(1);
            edges.push((ea, ez, g, EdgeKind::Via { layer: cut, cuts, group: NO_GROUP }));
            continue;
        }

        // the shape that holds both ends, along its own axis where there is a choice
        let span = Rect::new(na.x.min(nz.x), na.y.min(nz.y), na.x.max(nz.x), na.y.max(nz.y));
        let horizontal = na.y == nz.y;
        let mut best: Option<(bool, i64, u32)> = None;
        if let Some(layer_index) = &index[la] {
            layer_index.query(&span, |j| b.conductors[j as usize].rect, |j| {
                let c = &b.conductors[j as usize];
                if !is_base(b, j) || !c.rect.contains(&span) {
                    return;
                }
                let along = !c.compact && c.horizontal == horizontal;
                let key = (along, c.rect.width().max(c.rect.height()), j);
                if best.map(|k| (key.0, key.1) > (k.0, k.1)).unwrap_or(true) {
                    best = Some(key);
                }
            });
        }
        match best {
            Some((_, _, j)) => {
                let c = &b.conductors[j as usize];
                let (fa, fz) = (c.axis(na.x, na.y), c.axis(nz.x, nz.y));
                let piece = if fa <= fz { (fa, fz, ea, ez, g) } else { (fz, fa, ez, ea, g) };
                segments[j as usize].push(piece);
            }
            // a detour through cell pin metal, which no grid shape holds, carries no current limit
            None => edges.push((ea, ez, g, EdgeKind::Link)),
        }
    }
    terminals.extend(network.terminals.iter().map(|t| element[t.node as usize]));
    Ok(())
}

/// The network's segments of one shape as chain edges, each split where new metal joins the
/// shape between its ends.
fn split_segments(
    c: &Conductor,
    segments: &mut Vec<(i64, i64, u32, u32, f64)>,
    uf: &mut UnionFind,
    placed: &HashMap<u32, Node>,
    merge: i64,
    chain: &mut Vec<(u32, u32, f64, usize, i64, u32, i64, i64)>,
    conductor: u32,
    sheet_resistance: f64,
) {
    let joined: Vec<(i64, u32)> = c.points.iter().filter(|p| !placed.contains_key(&p.1)).copied().collect();
    for (coord, e) in joined {
        match segments.iter().position(|s| s.0 <= coord && coord <= s.1) {
            Some(k) => {
                let (from, to, ea, ez, g) = segments[k];
                if coord - from <= merge {
                    uf.union(ea, e);
                } else if to - coord <= merge {
                    uf.union(ez, e);
                } else {
                    let length = (to - from) as f64;
                    segments[k] = (from, coord, ea, e, g * length / (coord - from) as f64);
                    segments.push((coord, to, e, ez, g * length / (to - coord) as f64));
                }
            }
            // a macro pin has resistors only between its own vias, so the pin is extended
            None => {
                if let Some(p) = c.points.iter().filter(|p| placed.contains_key(&p.1)).min_by_key(|p| (p.0 - coord).abs()) {
                    let length = (p.0 - coord).abs();
                    if length <= merge {
                        uf.union(p.1, e);
                    } else {
                        let r = sheet_resistance * length as f64 / c.width() as f64;
                        let (from, to, ea, ez) = if coord < p.0 { (coord, p.0, e, p.1) } else { (p.0, coord, p.1, e) };
                        chain.push((ea, ez, 1.0 / r.max(1e-9), c.layer, c.width(), conductor, from, to));
                    }
                }
            }
        }
    }
    for (from, to, ea, ez, g) in segments.drain(..) {
        chain.push((ea, ez, g, c.layer, c.width(), conductor, from, to));
    }
}

impl NetGraph {
    /// Loads of openroad's network: an instance's current shared equally over its terminals of
    /// the net, as signoff's analysis shares it.
    fn assign_network_loads(
        &mut self,
        design: &Design,
        network: &Network,
        terminal_nodes: &[u32],
        macro_pins: &[(u32, u16, u32)],
    ) -> Result<()> {
        let modes = design.modes.len();
        let n = self.nodes.len();
        let mut loads = vec![vec![0.0; n]; modes];
        self.macro_node = vec![u32::MAX; n];

        let mut by_instance: std::collections::BTreeMap<usize, Vec<u32>> = std::collections::BTreeMap::new();
        for (terminal, node) in network.terminals.iter().zip(terminal_nodes) {
            let ci = *design.def.component_index.get(&terminal.instance).ok_or_else(|| {
                Error::input(format!(
                    "{}: terminal {} of instance {}, which is not in the DEF",
                    terminal.place, terminal.pin, terminal.instance
                ))
            })?;
            by_instance.entry(ci).or_default().push(*node);
        }
        for (ci, c) in design.def.components.iter().enumerate() {
            if c.placed && !by_instance.contains_key(&ci) && design.currents[ci].iter().any(|a| *a != 0.0) {
                let pins: Vec<&str> = match design.tech.lef.macros.get(&c.master) {
                    Some(m) => m
                        .pins
                        .iter()
                        .filter(|p| (p.usage == PinUse::Ground) == self.ground && matches!(p.usage, PinUse::Power | PinUse::Ground))
                        .map(|p| p.name.as_str())
                        .collect(),
                    None => Vec::new(),
                };
                if !pins.is_empty() {
                    return Err(Error::input(format!(
                        "net {}: instance {} draws current but has no terminal in the network, so its supply pins {} reach no shape of the net",
                        self.name,
                        c.name,
                        pins.join(" ")
                    )));
                }
            }
        }

        let mut instance_nodes = Vec::new();
        for (ci, mut nodes) in by_instance {
            nodes.sort();
            nodes.dedup();
            let share = 1.0 / nodes.len() as f64;
            for node in &nodes {
                for (m, load) in loads.iter_mut().enumerate() {
                    load[*node as usize] += design.currents[ci][m] * share;
                }
            }
            let is_block = design.tech.lef.macros.get(&design.def.components[ci].master).map(|m| m.is_block()).unwrap_or(false);
            if is_block {
                for node in &nodes {
                    self.macro_node[*node as usize] = ci as u32;
                }
            }
            instance_nodes.push((ci as u32, nodes));
        }
        for (ci, _, conductor) in macro_pins {
            for p in &self.conductors[*conductor as usize].points {
                self.macro_node[p.1 as usize] = *ci;
            }
        }
        self.loads = loads;
        self.instance_nodes = instance_nodes;
        Ok(())
    }
}
