// =============================================================================
// select.rs — worst-first selection loop of fix runs
// =============================================================================

use std::collections::HashMap;
use std::time::Instant;

use rayon::prelude::*;

use crate::candidates::{Generator, Reach, Search};
use crate::changes;
use crate::check::{NetState, Summary};
use crate::design::Design;
use crate::engine::{build_report, drop_limit, summaries, Options};
use crate::error::Result;
use crate::geom::Rect;
use crate::grid::{EdgeKind, Extra, NetGraph, Source, NO_GROUP};
use crate::group::Group;
use crate::layout::Kind;
use crate::legality::{Block, Checker, Fault};
use crate::model::Model;
use crate::report::{write_outputs, GroupLine};
use crate::spots::{strap_pitch, Spot, SpotBook};

const CONFIRMED_PER_SPOT: usize = 2;
/// Trial solves per spot in one scoring pass, best first by the first-order estimate
const TRIALS_PER_SPOT: usize = 4;
/// Open spots searched and scored in one iteration, worst first; the next ones are taken
/// only when none of these gives a group.
pub const SPOTS_PER_ITERATION: usize = 32;

pub struct Run {
    pub design: Design,
    pub nets: Vec<String>,
    pub kept: Vec<Group>,
    pub lines: Vec<GroupLine>,
    pub dropped: Vec<(String, String)>,
    pub states: Vec<NetState>,
    pub checker: Checker,
    pub pitch: Vec<i64>,
    pub next_id: u32,
    /// tiles whose search found no legal site that relieves them, with the reach of that search
    pub dead: HashMap<String, Vec<Reach>>,
}

fn tile_key(spot: &Spot) -> String {
    let b = &spot.bbox;
    format!("{} {} {} {} {}", spot.id, b.x0, b.y0, b.x1, b.y1)
}

fn extras(design: &Design, nets: usize, groups: &[Group]) -> Vec<Extra> {
    let mut out = vec![Extra::default(); nets];
    for g in groups {
        let e = &mut out[g.net];
        for (layer, r) in &g.wires {
            e.wires.push((*layer, *r, g.id));
        }
        for v in &g.vias {
            e.vias.push((v.instance(), g.id));
        }
    }
    let _ = design;
    out
}

/// Builds and solves every net with the kept groups; groups that leave an unfed piece are returned.
fn solve_with(design: &Design, groups: &[Group], nets: usize) -> Result<(Vec<NetState>, Vec<u32>)> {
    let limit = drop_limit(design);
    let extra = extras(design, nets, groups);
    let supply = design.supply_nets();
    let graphs: Vec<NetGraph> = supply
        .par_iter()
        .zip(extra.par_iter())
        .map(|((net, _, _, _), e)| NetGraph::build(design, *net, e, false))
        .collect::<Result<Vec<_>>>()?;
    let mut floating = Vec::new();
    for g in &graphs {
        for (node, _, _) in g.unfed_pieces() {
            floating.extend(g.piece_groups(node));
        }
    }
    if !floating.is_empty() {
        floating.sort();
        floating.dedup();
        return Ok((Vec::new(), floating));
    }
    let states = graphs
        .into_par_iter()
        .map(|g| NetState::new(&design.tech, g, limit))
        .collect::<Result<Vec<_>>>()?;
    Ok((states, Vec::new()))
}

/// The figure that a spot is judged by: worst drop in its box, or the current of its worst branch.
fn spot_figure(state: &NetState, drops: &[Vec<f64>], spot: &Spot, removed: &[u32]) -> f64 {
    let d = &drops[spot.mode];
    match (spot.kind, spot.edge) {
        (crate::spots::SpotKind::Current, Some(e)) if e < state.graph.edges.len() => {
            if removed.contains(&(e as u32)) {
                return 0.0;
            }
            let edge = &state.graph.edges[e];
            (edge.g * (d[edge.a as usize] - d[edge.b as usize])).abs()
        }
        _ => state
            .graph
            .nodes
            .iter()
            .enumerate()
            .filter(|(_, n)| spot.bbox.contains_point(n.x, n.y))
            .map(|(i, _)| d[i])
            .fold(0.0, f64::max),
    }
}

/// Up to eight critical nets that blocked a spot's sites, as net@layer
fn timing_detail(search: &Search) -> Vec<String> {
    let mut nets: Vec<String> = search
        .strap_blocks
        .iter()
        .chain(search.stack_blocks.iter())
        .filter(|b| matches!(b, Block::Timing(..)))
        .map(block_text)
        .collect();
    nets.sort();
    nets.dedup();
    nets.truncate(8);
    nets
}

fn block_text(b: &Block) -> String {
    match b {
        Block::Net(net, layer) => format!("{net}@{layer}"),
        Block::Obstruction(layer) => format!("obstruction@{layer}"),
        Block::Blockage(layer) => format!("blockage@{layer}"),
        Block::DontTouch => "dont_touch".into(),
        Block::Timing(net, layer) => format!("{net}@{layer}"),
        Block::OutsideDie => "outside_die".into(),
    }
}

impl Run {
    /// A change of metal within a dead tile's reach can open a site there, so such tiles are
    /// searched again: added metal within the spot's region, withdrawn metal also on a strap
    /// line that the search tried (pgstrap specification, section 2.6).
    fn reopen(&mut self, g: &Group, removed: bool) {
        let changed = g.bbox(&self.design.tech).expand(self.design.tech.to_dbu(3.0));
        self.dead.retain(|_, reach| !reach.iter().any(|r| (removed || r.by_addition) && r.rect.overlaps(&changed)));
    }

    fn add_to_layout(&mut self, g: &Group) {
        self.reopen(g, false);
        let net = self.states.get(g.net).map(|s| s.graph.net).unwrap_or_else(|| self.design.layout.net_ids[&self.nets[g.net]]);
        for (layer, rect, _) in g.shapes(&self.design.tech) {
            self.design.layout.add(layer, rect, net, Kind::Added);
        }
    }

    fn remove_from_layout(&mut self, groups: &[Group]) {
        // shapes are matched by rectangle, layer and net
        for g in groups {
            self.reopen(g, true);
            let net = self.design.layout.net_ids[&self.nets[g.net]];
            for (layer, rect, _) in g.shapes(&self.design.tech) {
                let shapes = &mut self.design.layout.shapes[layer];
                if let Some(s) = shapes.iter_mut().find(|s| s.kind == Kind::Added && s.net == net && s.rect == rect) {
                    // an empty rectangle far outside touches nothing, so the index entry can stay
                    s.rect = Rect::new(i64::MIN / 4, i64::MIN / 4, i64::MIN / 4 + 1, i64::MIN / 4 + 1);
                }
            }
        }
    }

    /// The first rule that a whole group breaks on the current layout, which holds the groups
    /// kept before it, checked as the selection checks its own.
    fn group_fault(&self, g: &Group) -> Option<Fault> {
        let name = &self.nets[g.net];
        let net = self.design.layout.net_ids[name];
        let faults = self.checker.group_faults(&self.design, &self.design.layout, net, g, &self.kept);
        if let Some(first) = faults.into_iter().next() {
            return Some(first);
        }
        (!self.joins_grid(g)).then(|| Fault::unconnected(name))
    }

    /// Whether a group joins the grid of its net, directly or through metal of a group kept
    /// before it. The graph holds no kept group until the next solve.
    fn joins_grid(&self, g: &Group) -> bool {
        let Some(state) = self.states.get(g.net) else { return true };
        if Model::build(&self.design, state, g).is_some() {
            return true;
        }
        let tech = &self.design.tech;
        let shapes = g.shapes(tech);
        let touch = |a: &Rect, b: &Rect| a.intersection(b).is_some_and(|x| x.width() > 0 || x.height() > 0);
        self.kept.iter().filter(|k| k.net == g.net).any(|k| {
            k.shapes(tech).iter().any(|(la, ra, _)| shapes.iter().any(|(lb, rb, _)| la == lb && touch(ra, rb)))
        })
    }

    fn drop_group(&mut self, id: u32, reason: &str) {
        if let Some(k) = self.kept.iter().position(|g| g.id == id) {
            let g = self.kept.remove(k);
            self.remove_from_layout(std::slice::from_ref(&g));
            if let Some(line) = self.lines.iter_mut().find(|l| l.id == format!("g{id}")) {
                line.kept = false;
            }
            self.dropped.push((format!("g{id}"), reason.to_string()));
        }
    }

    /// Re-solves, dropping any group that leaves an unfed piece.
    fn resolve(&mut self) -> Result<()> {
        loop {
            let (states, floating) = solve_with(&self.design, &self.kept, self.nets.len())?;
            if floating.is_empty() {
                self.states = states;
                return Ok(());
            }
            for id in floating {
                self.drop_group(id, "unfed_piece: the group leaves metal with no path to a feed");
            }
        }
    }

    fn replay(&mut self, path: &str, withdraw_only: bool) -> Result<()> {
        let groups = changes::read(path, &self.design, &self.nets)?;

        // Each group is checked against the fresh export and the groups kept before it in the
        // list, which enter the layout as earlier metal does. The conflict test of one batch of
        // the selection is not used, because it refuses a group that lands on an earlier group
        // of its net, as the groups of a run's own list do.
        for g in groups {
            self.next_id = self.next_id.max(g.id);
            let line = GroupLine {
                id: format!("g{}", g.id),
                kind: g.kind.name().into(),
                spot: g.spot.clone(),
                kept: true,
                gain: 0.0,
                metal_um2: g.metal_um2(&self.design.tech),
                vias: g.via_count(),
                replayed: true,
            };
            match self.group_fault(&g) {
                Some(fault) => {
                    self.dropped.push((format!("g{}", g.id), fault.to_string()));
                    self.lines.push(GroupLine { kept: false, ..line });
                }
                None => {
                    self.add_to_layout(&g);
                    self.kept.push(g);
                    self.lines.push(line);
                }
            }
        }
        self.resolve()?;

        // a withdrawal must not leave the tool's own metal over its limit
        if withdraw_only {
            loop {
                let mut over: Vec<u32> = Vec::new();
                for s in &self.states {
                    for m in 0..s.drops.len() {
                        for (k, e) in s.graph.edges.iter().enumerate() {
                            let group = match e.kind {
                                EdgeKind::Via { group, .. } => group,
                                EdgeKind::Wire { conductor, .. } => match s.graph.conductors.get(conductor as usize).map(|c| c.source) {
                                    Some(Source::Added { group }) => group,
                                    _ => NO_GROUP,
                                },
                                EdgeKind::Link => NO_GROUP,
                            };
                            if group != NO_GROUP && s.current(m, k).abs() > s.limits[k] * crate::check::FAIL_MARGIN {
                                over.push(group);
                            }
                        }
                    }
                }
                over.sort();
                over.dedup();
                if over.is_empty() {
                    break;
                }
                for id in over {
                    self.drop_group(id, "own_current: the group's own metal exceeds its current limit");
                }
                self.resolve()?;
            }
        }
        Ok(())
    }

    fn adjoints(&self) -> Vec<Vec<Vec<f64>>> {
        self.states
            .par_iter()
            .map(|s| {
                let grads: Vec<Vec<f64>> = (0..s.drops.len()).map(|m| s.excess_gradient(m)).collect();
                s.factor.solve_nodes(&grads)
            })
            .collect()
    }

    fn coupling_cost(&self, g: &Group) -> f64 {
        let tech = &self.design.tech;
        let net = self.design.layout.net_ids[&self.nets[g.net]];
        let mut cost = 0.0;
        for (layer, rect) in g.wires.iter() {
            let reach = tech.layers[*layer].pitch * 2;
            self.design.layout.query(*layer, &rect.expand(reach), |s| {
                if s.net == net || s.net == crate::layout::NO_NET || s.kind != Kind::Wire {
                    return;
                }
                let run = rect.parallel_run(&s.rect) as f64 / tech.dbu as f64;
                let slack = self.design.sidecar.worst_slack(&self.design.layout.nets[s.net as usize]).unwrap_or(f64::INFINITY);
                let weight = 1.0 + 4.0 * (-slack.max(0.0) / 0.2).exp();
                cost += run * weight;
            });
        }
        cost
    }

    /// Candidates of every open spot with their confirmed gain, best first.
    fn score(&self, open: &[Spot], searches: &mut [Search]) {
        let adjoints = self.adjoints();
        let excess_now: Vec<f64> = self.states.iter().map(|s| s.excess()).collect();
        let tech = &self.design.tech;
        searches.par_iter_mut().enumerate().for_each(|(si, search)| {
            let ni = open[si].net;
            let state = &self.states[ni];
            let mut scored: Vec<(f64, Group, Model)> = Vec::new();
            search.legal = search.groups.len();
            for mut g in search.groups.drain(..) {
                let model = match Model::build(&self.design, state, &g) {
                    Some(m) => m,
                    None => continue,
                };
                let estimate = model.first_order(&adjoints[ni], &state.drops);
                g.cost = g.metal_um2(tech) + 0.5 * self.coupling_cost(&g) + 1.0;
                scored.push((estimate / g.cost, g, model));
            }
            scored.sort_by(|a, b| b.0.partial_cmp(&a.0).unwrap_or(std::cmp::Ordering::Equal));
            let mut confirmed = Vec::new();
            for (_, mut g, model) in scored.into_iter().take(TRIALS_PER_SPOT) {
                if confirmed.len() >= CONFIRMED_PER_SPOT {
                    break;
                }
                if let Some((drops, after)) = model.trial(state) {
                    g.gain = excess_now[ni] - after;
                    let now = spot_figure(state, &state.drops, &open[si], &[]);
                    let then = spot_figure(state, &drops, &open[si], &model.removed);
                    if g.gain > 1e-12 && then < now * (1.0 - 1e-3) {
                        confirmed.push(g);
                    }
                }
            }
            confirmed.sort_by(|a, b| (b.gain / b.cost).partial_cmp(&(a.gain / a.cost)).unwrap_or(std::cmp::Ordering::Equal));
            search.groups = confirmed;
        });
    }

    fn conflicts(&self, a: &Group, b: &Group) -> bool {
        let tech = &self.design.tech;
        let margin = tech.to_dbu(3.0);
        if !a.bbox(tech).expand(margin).overlaps(&b.bbox(tech)) {
            return false;
        }
        let sa = a.shapes(tech);
        let sb = b.shapes(tech);
        for (la, ra, cut) in &sa {
            for (lb, rb, _) in &sb {
                if la != lb {
                    continue;
                }
                let need = if *cut { tech.layers[*la].cut_spacing } else { tech.max_spacing(*la) } as f64;
                let gap = ra.gap(rb);
                if a.net != b.net && gap < need {
                    return true;
                }
                if a.net == b.net && (gap < need || ra.overlaps(rb)) {
                    return true;
                }
            }
        }
        false
    }

    /// The critical nets that close a spot: every group that would relieve it without the timing
    /// clearances enters one of them. None when no such group exists.
    fn timing_blockers(&self, spot: &Spot, relaxed: &Checker) -> Option<Vec<String>> {
        if !self.checker.has_timing_nets() {
            return None;
        }
        let generator = Generator {
            design: &self.design,
            checker: relaxed,
            layout: &self.design.layout,
            states: &self.states,
            pitch: &self.pitch,
        };
        let mut searches = vec![generator.search(spot, &mut 0)];
        self.score(std::slice::from_ref(spot), &mut searches);
        let helpful = &searches[0].groups;
        if helpful.is_empty() {
            return None;
        }
        let net = self.design.layout.net_ids[&self.nets[spot.net]];
        let tech = &self.design.tech;
        let mut nets = Vec::new();
        for g in helpful {
            let blocks: Vec<Block> = g
                .shapes(tech)
                .into_iter()
                .filter(|(_, _, cut)| !cut)
                .flat_map(|(layer, rect, _)| self.checker.metal(&self.design, &self.design.layout, layer, &rect, net))
                .filter(|b| matches!(b, Block::Timing(..)))
                .collect();
            if blocks.is_empty() {
                return None;
            }
            nets.extend(blocks.iter().map(block_text));
        }
        nets.sort();
        nets.dedup();
        nets.truncate(8);
        Some(nets)
    }

    fn reason(&self, spot: &Spot, search: &Search, limited: bool) -> (String, Vec<String>) {
        if limited {
            return ("iteration_limit".into(), Vec::new());
        }
        let state = &self.states[spot.net];
        let on_macro = state
            .graph
            .nodes
            .iter()
            .enumerate()
            .filter(|(_, n)| n.x == spot.worst.0 && n.y == spot.worst.1)
            .any(|(i, _)| state.graph.macro_node[i] != u32::MAX);
        if on_macro {
            return ("macro_internal".into(), Vec::new());
        }
        let own_net = &self.nets[spot.net];
        let foreign = |b: &Block| !matches!(b, Block::Net(n, _) if n == own_net);
        if search.legal > 0 {
            // legal metal exists but none of it relieves the spot
            let mut detail: Vec<String> = search
                .stack_blocks
                .iter()
                .filter(|b| matches!(b, Block::Net(..)) && foreign(b))
                .map(block_text)
                .collect();
            detail.sort();
            detail.dedup();
            detail.truncate(8);
            if !detail.is_empty() {
                return ("stack_blocked".into(), detail);
            }
            if search.stack_blocks.iter().any(|b| matches!(b, Block::Timing(..))) {
                return ("timing_keepout".into(), timing_detail(search));
            }
            if search.stack_blocks.iter().any(|b| matches!(b, Block::DontTouch)) {
                return ("dont_touch".into(), Vec::new());
            }
            return ("no_free_track".into(), Vec::new());
        }
        let timing = search.strap_blocks.iter().any(|b| matches!(b, Block::Timing(..)));
        let dont_touch = search.strap_blocks.iter().any(|b| matches!(b, Block::DontTouch));
        let other = search
            .strap_blocks
            .iter()
            .any(|b| !matches!(b, Block::Timing(..) | Block::DontTouch));
        if !search.stack_blocks.is_empty() && (search.strap_blocks.is_empty() || search.stacks_tried > 0 && !other) {
            let mut detail: Vec<String> = search
                .stack_blocks
                .iter()
                .filter(|b| matches!(b, Block::Net(..)) && foreign(b))
                .map(block_text)
                .collect();
            detail.sort();
            detail.dedup();
            detail.truncate(8);
            return ("stack_blocked".into(), detail);
        }
        if timing {
            return ("timing_keepout".into(), timing_detail(search));
        }
        if dont_touch {
            return ("dont_touch".into(), Vec::new());
        }
        if !search.stack_blocks.is_empty() {
            let mut detail: Vec<String> = search.stack_blocks.iter().filter(|b| foreign(b)).map(block_text).collect();
            detail.sort();
            detail.dedup();
            detail.truncate(8);
            return ("stack_blocked".into(), detail);
        }
        ("no_free_track".into(), Vec::new())
    }

    /// One selection pass until nothing fails or no group helps; returns whether a limit stopped it.
    fn select(&mut self, book: &mut SpotBook, times: &mut HashMap<String, f64>) -> Result<bool> {
        let max_iterations = self.design.rules.max_iterations;
        let max_groups = self.design.rules.max_groups;
        for iteration in 0..max_iterations {
            let open_ids = book.update(&self.states, &self.design.modes, &self.pitch);
            if open_ids.is_empty() {
                return Ok(false);
            }
            if self.kept.len() >= max_groups || crate::engine::out_of_time() {
                return Ok(true);
            }
            let tiles: Vec<Spot> = open_ids.iter().flat_map(|i| self.tiles(&book.spots[*i])).collect();
            let skipped = tiles.iter().filter(|t| self.dead.contains_key(&tile_key(t))).count();
            let mut all_open: Vec<Spot> = tiles.into_iter().filter(|t| !self.dead.contains_key(&tile_key(t))).collect();
            all_open.sort_by(|a, b| (b.after / b.limit).partial_cmp(&(a.after / a.limit)).unwrap_or(std::cmp::Ordering::Equal));

            // the worst spots first, and the next ones only when these give nothing
            let mut batch: Vec<Group> = Vec::new();
            let mut open: Vec<Spot> = Vec::new();
            let mut searches: Vec<Search> = Vec::new();
            let (mut t_search, mut t_score) = (0.0, 0.0);
            for chunk in all_open.chunks(SPOTS_PER_ITERATION) {
                let t = Instant::now();
                let mut chunk_searches: Vec<Search> = {
                    let generator = Generator {
                        design: &self.design,
                        checker: &self.checker,
                        layout: &self.design.layout,
                        states: &self.states,
                        pitch: &self.pitch,
                    };
                    chunk.par_iter().map(|s| {
                        let mut local = 0u32;
                        generator.search(s, &mut local)
                    }).collect()
                };
                t_search += t.elapsed().as_secs_f64();
                let t = Instant::now();
                self.score(chunk, &mut chunk_searches);
                t_score += t.elapsed().as_secs_f64();

                // In a round with kept-out nets, drop spots with nothing around them
                // search further out, because the clearances of those nets can close
                // every site beside the spot.
                let reselecting = !self.design.rules.keepout_nets.is_empty();
                let wide: Vec<usize> = (0..chunk.len())
                    .filter(|k| {
                        reselecting && chunk_searches[*k].groups.is_empty() && chunk[*k].kind == crate::spots::SpotKind::Drop
                    })
                    .collect();
                let wide_count = wide.len();
                if !wide.is_empty() {
                    let t = Instant::now();
                    let spots: Vec<Spot> = wide.iter().map(|k| chunk[*k].clone()).collect();
                    let mut found: Vec<Search> = {
                        let generator = Generator {
                            design: &self.design,
                            checker: &self.checker,
                            layout: &self.design.layout,
                            states: &self.states,
                            pitch: &self.pitch,
                        };
                        spots.par_iter().map(|s| generator.search_wide(s, &mut 0)).collect()
                    };
                    t_search += t.elapsed().as_secs_f64();
                    let t = Instant::now();
                    self.score(&spots, &mut found);
                    t_score += t.elapsed().as_secs_f64();
                    for (k, search) in wide.into_iter().zip(found) {
                        chunk_searches[k].groups = search.groups;
                        chunk_searches[k].reach.extend(search.reach);

                    }
                }
                for (spot, search) in chunk.iter().zip(chunk_searches.iter()) {
                    if search.groups.is_empty() {
                        self.dead.insert(tile_key(spot), search.reach.clone());
                    }
                }
                if std::env::var_os("PGSTRAP_TRACE").is_some() {
                    let with_groups = chunk_searches.iter().filter(|s| !s.groups.is_empty()).count();
                    let legal = chunk_searches.iter().filter(|s| s.legal > 0).count();
                    let parts: usize = chunk_searches.iter().map(|s| s.reach.len()).sum();
                    let fixed: usize = chunk_searches.iter().map(|s| s.reach.iter().filter(|r| !r.by_addition).count()).sum();
                    eprintln!("select: chunk of {}, {} with groups, {} with legal groups, {} wide, reach parts {} ({} opened only by removal), {} dead", chunk.len(), with_groups, legal, wide_count, parts, fixed, self.dead.len());
                }

                // worst first, one group per spot, none in conflict with the batch
                for search in chunk_searches.iter() {
                    for g in &search.groups {
                        if batch.len() + self.kept.len() >= max_groups {
                            break;
                        }
                        if batch.iter().any(|b| self.conflicts(b, g)) {
                            continue;
                        }
                        batch.push(g.clone());
                        break;
                    }
                }
                open.extend(chunk.iter().cloned());
                searches.extend(chunk_searches);
                if !batch.is_empty() {
                    break;
                }
            }
            *times.entry("candidates".into()).or_default() += t_search;
            *times.entry("scoring".into()).or_default() += t_score;
            eprintln!(
                "select: iteration {}, {} open spots, {} without a site skipped, {} searched, batch of {}, {} kept, excess {:.4}, search {:.1} s, scoring {:.1} s",
                iteration + 1,
                all_open.len() + skipped,
                skipped,
                open.len(),
                batch.len(),
                self.kept.len() + batch.len(),
                self.total_excess(),
                t_search,
                t_score
            );
            if batch.is_empty() {
                for (spot, search) in open.iter().zip(searches.iter()) {
                    let (reason, detail) = self.reason(spot, search, false);
                    if let Some(s) = book.spots.iter_mut().find(|s| s.id == spot.id) {
                        s.reason = reason;
                        s.detail = detail;
                    }
                }
                return Ok(false);
            }
            let dead_before = self.dead.len();
            let batch_len = batch.len();
            for mut g in batch {
                self.next_id += 1;
                g.id = self.next_id;
                self.lines.push(GroupLine {
                    id: format!("g{}", g.id),
                    kind: g.kind.name().into(),
                    spot: g.spot.clone(),
                    kept: true,
                    gain: g.gain,
                    metal_um2: g.metal_um2(&self.design.tech),
                    vias: g.via_count(),
                    replayed: false,
                });
                self.add_to_layout(&g);
                self.kept.push(g);
            }
            if std::env::var_os("PGSTRAP_TRACE").is_some() {
                eprintln!("select: {} kept groups opened {} of {} dead tiles", batch_len, dead_before - self.dead.len(), dead_before);
            }
            let t = Instant::now();
            self.resolve()?;
            *times.entry("solve".into()).or_default() += t.elapsed().as_secs_f64();
        }
        book.update(&self.states, &self.design.modes, &self.pitch);
        Ok(true)
    }

    /// A drop spot wider or taller than two strap pitches is searched as tiles of one pitch, each
    /// around its own worst node, so that one large spot can take a group in every tile.
    fn tiles(&self, spot: &Spot) -> Vec<Spot> {
        let pitch = self.pitch[spot.net].max(1);
        if spot.kind != crate::spots::SpotKind::Drop || (spot.bbox.width() <= 2 * pitch && spot.bbox.height() <= 2 * pitch) {
            return vec![spot.clone()];
        }
        let state = &self.states[spot.net];
        let drops = &state.drops[spot.mode];
        let mut worst: HashMap<(i64, i64), (f64, i64, i64)> = HashMap::new();
        for (i, n) in state.graph.nodes.iter().enumerate() {
            if drops[i] <= spot.limit * crate::check::FAIL_MARGIN || !spot.bbox.contains_point(n.x, n.y) {
                continue;
            }
            let key = ((n.x - spot.bbox.x0) / pitch, (n.y - spot.bbox.y0) / pitch);
            let entry = worst.entry(key).or_insert((0.0, n.x, n.y));
            if drops[i] > entry.0 {
                *entry = (drops[i], n.x, n.y);
            }
        }
        let mut keys: Vec<(i64, i64)> = worst.keys().copied().collect();
        keys.sort();
        keys.into_iter()
            .map(|key| {
                let (drop, x, y) = worst[&key];
                let x0 = spot.bbox.x0 + key.0 * pitch;
                let y0 = spot.bbox.y0 + key.1 * pitch;
                let tile = Rect::new(x0, y0, (x0 + pitch).min(spot.bbox.x1), (y0 + pitch).min(spot.bbox.y1));
                Spot { bbox: tile, worst: (x, y), after: drop, ..spot.clone() }
            })
            .collect()
    }

    fn total_excess(&self) -> f64 {
        self.states.iter().map(|s| s.excess()).sum()
    }
}

pub fn run_fix(options: &Options) -> Result<()> {
    let start = Instant::now();
    let design = Design::load(&options.inputs)?;
    let nets: Vec<String> = design.supply_nets().iter().map(|n| n.1.clone()).collect();

    // the block as given must be whole before any group is added
    let t = Instant::now();
    let initial = crate::engine::solve_all(&design, &vec![Extra::default(); nets.len()])?;
    let before: Vec<Vec<Summary>> = summaries(&initial, design.modes.len());
    let pitch: Vec<i64> = initial.iter().map(|s| strap_pitch(s, design.tech.to_dbu(75.6))).collect();
    let mut times: HashMap<String, f64> = HashMap::new();
    times.insert("build_and_solve".into(), t.elapsed().as_secs_f64());

    let mut checker = Checker::new(&design);
    if options.without_timing {
        checker = checker.without_timing(&design);
    }
    let mut run = Run {
        design,
        nets,
        kept: Vec::new(),
        lines: Vec::new(),
        dropped: Vec::new(),
        states: initial,
        checker,
        pitch,
        next_id: 0,
        dead: HashMap::new(),
    };
    let mut book = SpotBook::new();
    book.update(&run.states, &run.design.modes, &run.pitch);

    if let Some(path) = &options.replay {
        run.replay(path, options.withdraw_only)?;
    }

    let mut limited = false;
    if !options.withdraw_only {
        limited = run.select(&mut book, &mut times)?;
        research(&mut run, &mut book, &mut times)?;
    }
    let open = book.update(&run.states, &run.design.modes, &run.pitch);

    // reasons of the spots still open
    let t_reasons = Instant::now();
    if !open.is_empty() {
        let open_spots: Vec<Spot> = open.iter().map(|i| book.spots[*i].clone()).collect();
        let generator = Generator {
            design: &run.design,
            checker: &run.checker,
            layout: &run.design.layout,
            states: &run.states,
            pitch: &run.pitch,
        };
        let mut searches: Vec<Search> = open_spots.par_iter().map(|s| generator.search(s, &mut 0)).collect();
        run.score(&open_spots, &mut searches);
        let relaxed = run.checker.without_timing(&run.design);
        for (spot, search) in open_spots.iter().zip(searches.iter()) {
            // a spot that still has a helpful group was stopped by a limit, or by a round that adds nothing
            let (reason, detail) = if options.withdraw_only && !search.groups.is_empty() {
                ("withdraw_only".to_string(), Vec::new())
            } else {
                let (reason, detail) = run.reason(spot, search, limited && !search.groups.is_empty());
                let closed = matches!(reason.as_str(), "no_free_track" | "stack_blocked" | "dont_touch");
                match closed.then(|| run.timing_blockers(spot, &relaxed)).flatten() {
                    Some(nets) => ("timing_keepout".to_string(), nets),
                    None => (reason, detail),
                }
            };
            if let Some(s) = book.spots.iter_mut().find(|s| s.id == spot.id) {
                s.reason = reason;
                s.detail = detail;
            }
        }
    }

    eprintln!("select: reasons of {} open spots in {:.1} s", open.len(), t_reasons.elapsed().as_secs_f64());
    let after = summaries(&run.states, run.design.modes.len());
    let mut ordered: Vec<(String, f64)> = run.design.times.clone();
    for key in ["build_and_solve", "candidates", "scoring", "solve", "research"] {
        if let Some(v) = times.get(key) {
            ordered.push((key.into(), *v));
        }
    }
    ordered.push(("total".into(), start.elapsed().as_secs_f64()));
    run.design.times = ordered;

    let report = build_report(&run.design, &run.states, &before, &after, &book, std::mem::take(&mut run.lines), run.dropped.clone());
    let text = report.render();
    let list = changes::render(&run.design, &run.kept, &run.nets);
    let changes_path = options.changes.clone().unwrap();
    write_outputs(&[(options.report.clone(), text), (changes_path, list)])
}

/// Searches each open spot again without the run's own groups; when a site appears,
/// withdraws the groups that block it and keeps the better of the two selections.
fn research(run: &mut Run, book: &mut SpotBook, times: &mut HashMap<String, f64>) -> Result<()> {
    let t = Instant::now();
    let replayed: Vec<u32> = Vec::new();
    for _round in 0..3 {
        let open = book.update(&run.states, &run.design.modes, &run.pitch);
        if open.is_empty() || run.kept.is_empty() || crate::engine::out_of_time() {
            break;
        }
        let own: Vec<Group> = run.kept.iter().filter(|g| !replayed.contains(&g.id)).cloned().collect();
        let all_open: Vec<Spot> = open.iter().map(|i| book.spots[*i].clone()).collect();

        // only spots with no legal group at all are searched again
        let mut with_own: Vec<Search> = {
            let generator = Generator {
                design: &run.design,
                checker: &run.checker,
                layout: &run.design.layout,
                states: &run.states,
                pitch: &run.pitch,
            };
            all_open.par_iter().map(|s| generator.search(s, &mut 0)).collect()
        };
        run.score(&all_open, &mut with_own);
        let open_spots: Vec<Spot> =
            all_open.iter().zip(with_own.iter()).filter(|(_, s)| s.groups.is_empty()).map(|(spot, _)| spot.clone()).collect();
        if open_spots.is_empty() {
            break;
        }
        // the own groups come back unchanged, so what the dead tiles' searches saw holds again
        let dead = run.dead.clone();
        run.remove_from_layout(&own);
        let searches: Vec<Search> = {
            let generator = Generator {
                design: &run.design,
                checker: &run.checker,
                layout: &run.design.layout,
                states: &run.states,
                pitch: &run.pitch,
            };
            open_spots.par_iter().map(|s| generator.search(s, &mut 0)).collect()
        };
        for g in &own {
            run.add_to_layout(g);
        }
        run.dead = dead;
        let mut searches = searches;
        run.score(&open_spots, &mut searches);

        // own groups that stand on the best site found without them
        let mut blocking: Vec<u32> = Vec::new();
        for search in &searches {
            if let Some(candidate) = search.groups.first() {
                for g in &own {
                    if run.conflicts(candidate, g) {
                        blocking.push(g.id);
                    }
                }
            }
        }
        blocking.sort();
        blocking.dedup();
        if std::env::var_os("PGSTRAP_TRACE").is_some() {
            eprintln!(
                "research: {} blocked spots, {} candidates without own metal, blocking groups {:?}",
                open_spots.len(),
                searches.iter().map(|s| s.groups.len()).sum::<usize>(),
                blocking
            );
        }
        if blocking.is_empty() {
            break;
        }

        // select again without the blockers and keep whichever result has less excess
        let saved_kept = run.kept.clone();
        let saved_lines: Vec<(String, bool)> = run.lines.iter().map(|l| (l.id.clone(), l.kept)).collect();
        let saved_dropped = run.dropped.len();
        let saved_next = run.next_id;
        let saved_spots = book.spots.clone();
        let excess_before = run.total_excess();
        let line_count = run.lines.len();
        for id in &blocking {
            run.drop_group(*id, "withdrawn: it takes the only site of another hot spot");
        }
        run.resolve()?;

        // the withdrawn spots and the blocked ones are selected again, worst first
        let mut scratch_times = HashMap::new();
        run.select_blocked_first(book, &open_spots, &mut scratch_times)?;
        let excess_after = run.total_excess();
        if std::env::var_os("PGSTRAP_TRACE").is_some() {
            eprintln!("research: excess {excess_before:.4} before, {excess_after:.4} after reselection");
        }
        if excess_after >= excess_before {
            // restore the first selection
            let current: Vec<Group> = run.kept.clone();
            run.remove_from_layout(&current);
            run.kept = saved_kept;
            for g in run.kept.clone() {
                run.add_to_layout(&g);
            }
            run.lines.truncate(line_count);
            for (line, (_, kept)) in run.lines.iter_mut().zip(saved_lines.iter()) {
                line.kept = *kept;
            }
            run.dropped.truncate(saved_dropped);
            run.next_id = saved_next;
            book.spots = saved_spots;
            run.resolve()?;
            break;
        }
        // withdrawn groups of the first selection are not reported as dropped, those of the list are
        let withdrawn: Vec<String> = blocking
            .iter()
            .map(|id| format!("g{id}"))
            .filter(|id| !run.lines.iter().any(|l| l.replayed && &l.id == id))
            .collect();
        run.lines.retain(|l| !withdrawn.contains(&l.id));
        run.dropped.retain(|(id, _)| !withdrawn.contains(id));
    }
    *times.entry("research".into()).or_default() += t.elapsed().as_secs_f64();
    Ok(())
}

impl Run {
    /// A selection in which the spots that were blocked choose before the others.
    fn select_blocked_first(&mut self, book: &mut SpotBook, blocked: &[Spot], times: &mut HashMap<String, f64>) -> Result<()> {
        let ids: Vec<String> = blocked.iter().map(|s| s.id.clone()).collect();
        // give the blocked spots their own batch first
        for _ in 0..self.design.rules.max_iterations {
            let open_ids = book.update(&self.states, &self.design.modes, &self.pitch);
            let open: Vec<Spot> = open_ids.iter().map(|i| book.spots[*i].clone()).filter(|s| ids.contains(&s.id)).collect();
            if open.is_empty() || crate::engine::out_of_time() {
                break;
            }
            let mut searches: Vec<Search> = {
                let generator = Generator {
                    design: &self.design,
                    checker: &self.checker,
                    layout: &self.design.layout,
                    states: &self.states,
                    pitch: &self.pitch,
                };
                open.par_iter().map(|s| generator.search(s, &mut 0)).collect()
            };
            self.score(&open, &mut searches);
            let mut added = false;
            let mut batch: Vec<Group> = Vec::new();
            for search in &searches {
                if let Some(g) = search.groups.iter().find(|g| !batch.iter().any(|b| self.conflicts(b, g))) {
                    batch.push(g.clone());
                }
            }
            for mut g in batch {
                self.next_id += 1;
                g.id = self.next_id;
                self.lines.push(GroupLine {
                    id: format!("g{}", g.id),
                    kind: g.kind.name().into(),
                    spot: g.spot.clone(),
                    kept: true,
                    gain: g.gain,
                    metal_um2: g.metal_um2(&self.design.tech),
                    vias: g.via_count(),
                    replayed: false,
                });
                self.add_to_layout(&g);
                self.kept.push(g);
                added = true;
            }
            if !added {
                break;
            }
            self.resolve()?;
        }
        self.select(book, times)?;
        Ok(())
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

    // folder, DEF, sidecar, rules
    const CASES: [(&str, &str, &str, Option<&str>); 19] = [
        ("strap_only", "block.def", "block.sidecar", None),
        ("guard_keepout", "block.def", "block.sidecar", Some("keepout_head.rules")),
        ("guard_keepout", "block.def", "block.sidecar", Some("keepout_m2.rules")),
        ("keepout_window", "block.def", "block.sidecar", Some("keepout.rules")),
        ("keepout_window", "block.def", "block.sidecar", Some("tm1.rules")),
        ("spot_batches", "forty.def", "forty.sidecar", Some("tm1.rules")),
        ("spot_batches", "blocked.def", "blocked.sidecar", Some("tm1.rules")),
        ("clock_keepout", "clock_window_only.def", "clock_window_only.sidecar", Some("tm1.rules")),
        ("clock_keepout", "two_windows.def", "two_windows.sidecar", Some("tm1.rules")),
        ("timing_clearance", "late_metal2.def", "late_metal2.sidecar", Some("tm1.rules")),
        ("timing_clearance", "clock_metal4.def", "clock_metal4.sidecar", Some("tm1.rules")),
        ("supply_pins", "two_tracks.def", "pin_fed.sidecar", Some("tm1.rules")),
        ("block_pin", "topmetal1_pin.def", "block.sidecar", Some("tm1.rules")),
        ("open_reasons", "dont_touch.def", "dont_touch.sidecar", Some("tm1.rules")),
        ("open_reasons", "stack_blocked.def", "stack_blocked.sidecar", Some("tm1.rules")),
        ("dead_tiles", "crossing.def", "crossing.sidecar", Some("crossing.rules")),
        ("own_metal", "block.def", "block.sidecar", Some("tm1.rules")),
        ("cut_spacing", "piece.def", "block.sidecar", Some("tm1.rules")),
        ("withdraw_overload", "block.def", "block.sidecar", Some("keepout.rules")),
    ];

    fn inputs(folder: &str, def: &str, sidecar: &str, rules: Option<&str>) -> Inputs {
        Inputs {
            lef: vec![case("tech/sg13g2_subset.lef"), case("tech/pgload.lef")],
            def: case(&format!("{folder}/{def}")),
            sidecar: vec![case(&format!("{folder}/{sidecar}"))],
            liberty: Vec::new(),
            rules: rules.map(|r| case(&format!("{folder}/{r}"))),
            drop_limit_pct: None,
        }
    }

    fn start(design: Design) -> Run {
        let nets: Vec<String> = design.supply_nets().iter().map(|n| n.1.clone()).collect();
        let states = crate::engine::solve_all(&design, &vec![Extra::default(); nets.len()]).unwrap();
        let pitch = states.iter().map(|s| strap_pitch(s, design.tech.to_dbu(75.6))).collect();
        let checker = Checker::new(&design);
        Run { design, nets, kept: Vec::new(), lines: Vec::new(), dropped: Vec::new(), states, checker, pitch, next_id: 0, dead: HashMap::new() }
    }

    // Every group that the generator proposes must pass the check that a replay applies, or the
    // two have drifted apart.
    #[test]
    fn proposed_groups_pass_the_replay_check() {
        let mut proposed = 0;
        for (folder, def, sidecar, rules) in CASES {
            let run = start(Design::load(&inputs(folder, def, sidecar, rules)).unwrap());
            let mut book = SpotBook::new();
            let open = book.update(&run.states, &run.design.modes, &run.pitch);
            let tiles: Vec<Spot> = open.iter().flat_map(|i| run.tiles(&book.spots[*i])).collect();
            let generator = Generator {
                design: &run.design,
                checker: &run.checker,
                layout: &run.design.layout,
                states: &run.states,
                pitch: &run.pitch,
            };
            for spot in &tiles {
                for search in [generator.search(spot, &mut 0), generator.search_wide(spot, &mut 0)] {
                    for g in &search.groups {
                        let net = run.states[g.net].graph.net;
                        let faults = run.checker.group_faults(&run.design, &run.design.layout, net, g, &[]);
                        let text: Vec<String> = faults.iter().map(|f| f.to_string()).collect();
                        assert!(faults.is_empty(), "{folder}/{def}: {} group for {} fails {text:?}", g.kind.name(), spot.id);
                        assert!(run.group_fault(g).is_none(), "{folder}/{def}: {} group for {}", g.kind.name(), spot.id);
                        proposed += 1;
                    }
                }
            }
        }
        assert!(proposed > 1000, "only {proposed} groups proposed over every case");
    }

    // A withdraw-only replay of a run's own list on its own inputs drops no group for legality,
    // which the search for a clean prefix of a list relies on.
    #[test]
    fn own_list_replays_whole() {
        let dir = std::env::temp_dir().join(format!("pgstrap_own_list_{}", std::process::id()));
        std::fs::create_dir_all(&dir).unwrap();
        let path = |name: &str| dir.join(name).to_string_lossy().into_owned();
        let mut replayed = 0;
        for (k, (folder, def, sidecar, rules)) in CASES.into_iter().enumerate() {
            let first = Options {
                inputs: inputs(folder, def, sidecar, rules),
                report: path(&format!("{k}.report")),
                changes: Some(path(&format!("{k}.changes"))),
                replay: None,
                withdraw_only: false,
                without_timing: false,
            };
            run_fix(&first).unwrap();
            let again = Options {
                inputs: inputs(folder, def, sidecar, rules),
                report: path(&format!("{k}.replay.report")),
                changes: Some(path(&format!("{k}.replay.changes"))),
                replay: first.changes.clone(),
                withdraw_only: true,
                without_timing: false,
            };
            run_fix(&again).unwrap();
            let report = std::fs::read_to_string(&again.report).unwrap();
            let groups = report.lines().filter(|l| l.starts_with("GROUP ")).count();
            for line in report.lines().filter(|l| l.starts_with("DROPPED ")) {
                assert!(line.split_whitespace().nth(2) == Some("own_current:"), "{folder}/{def}: {line}\n{report}");
            }
            assert!(report.lines().filter(|l| l.starts_with("GROUP ")).all(|l| l.ends_with(" replayed")), "{folder}/{def}:\n{report}");
            replayed += groups;
        }
        std::fs::remove_dir_all(&dir).unwrap();
        assert!(replayed > 50, "only {replayed} groups replayed over every case");
    }
}
