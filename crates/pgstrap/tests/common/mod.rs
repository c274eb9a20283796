// =============================================================================
// common/mod.rs — harness shared by the engine case tests
// =============================================================================
#![allow(dead_code)]

use std::collections::{BTreeMap, BTreeSet};
use std::ffi::OsString;
use std::fs;
use std::path::{Path, PathBuf};
use std::process::{Command, Stdio};
use std::thread::sleep;
use std::time::{Duration, Instant};

pub const DBU: f64 = 1000.0;
pub const VDD_MV: f64 = 1200.0;
pub const RUN_TIMEOUT: Duration = Duration::from_secs(60);

// -----------------------------------------------------------------------------
// Paths
// -----------------------------------------------------------------------------

pub fn cases() -> PathBuf {
    Path::new(env!("CARGO_MANIFEST_DIR")).join("../../tests/cases")
}

pub fn case(relative: &str) -> PathBuf {
    let path = cases().join(relative);
    assert!(path.is_file(), "case file {} is missing", path.display());
    path
}

pub fn tech() -> Vec<PathBuf> {
    vec![case("tech/sg13g2_subset.lef"), case("tech/pgload.lef")]
}

/// A fresh directory under the target folder, emptied on every call.
pub fn scratch(name: &str) -> PathBuf {
    let dir = Path::new(env!("CARGO_TARGET_TMPDIR")).join("pgstrap-cases").join(name);
    if dir.exists() {
        fs::remove_dir_all(&dir).unwrap();
    }
    fs::create_dir_all(dir.join("out")).unwrap();
    fs::create_dir_all(dir.join("log")).unwrap();
    dir
}

pub fn read(path: &Path) -> String {
    fs::read_to_string(path).unwrap_or_else(|e| panic!("cannot read {}: {e}", path.display()))
}

pub fn write(path: &Path, text: &str) {
    fs::write(path, text).unwrap_or_else(|e| panic!("cannot write {}: {e}", path.display()));
}

/// Files left in a directory, for the checks that an input error writes nothing.
pub fn listing(dir: &Path) -> Vec<String> {
    let mut names: Vec<String> = fs::read_dir(dir)
        .map(|entries| entries.filter_map(|e| e.ok()).map(|e| e.file_name().to_string_lossy().into_owned()).collect())
        .unwrap_or_default();
    names.sort();
    names
}

// -----------------------------------------------------------------------------
// Engine runs
// -----------------------------------------------------------------------------

#[derive(Clone, Debug)]
pub struct Run {
    pub scratch: PathBuf,
    pub command: String,
    pub lefs: Vec<PathBuf>,
    pub def: PathBuf,
    pub sidecars: Vec<PathBuf>,
    pub rules: Option<PathBuf>,
    pub drop_limit_pct: Option<f64>,
    pub replay: Option<PathBuf>,
    pub withdraw_only: bool,
    pub changes: Option<PathBuf>,
    pub report: PathBuf,
    pub raw: Option<Vec<OsString>>,
}

#[derive(Debug)]
pub struct Outcome {
    pub code: Option<i32>,
    pub stdout: String,
    pub stderr: String,
    pub command_line: String,
}

impl Run {
    pub fn check(scratch: &Path, def: &str, sidecars: &[&str]) -> Run {
        Run::new(scratch, "check", case(def), sidecars.iter().map(|s| case(s)).collect())
    }

    pub fn fix(scratch: &Path, def: &str, sidecars: &[&str]) -> Run {
        let mut run = Run::new(scratch, "fix", case(def), sidecars.iter().map(|s| case(s)).collect());
        run.changes = Some(scratch.join("out/result.changes"));
        run
    }

    pub fn new(scratch: &Path, command: &str, def: PathBuf, sidecars: Vec<PathBuf>) -> Run {
        Run {
            scratch: scratch.to_path_buf(),
            command: command.to_string(),
            lefs: tech(),
            def,
            sidecars,
            rules: None,
            drop_limit_pct: None,
            replay: None,
            withdraw_only: false,
            changes: None,
            report: scratch.join("out/result.report"),
            raw: None,
        }
    }

    pub fn rules(mut self, rules: &str) -> Run {
        self.rules = Some(case(rules));
        self
    }

    pub fn replay(mut self, changes: &Path) -> Run {
        self.replay = Some(changes.to_path_buf());
        self
    }

    pub fn withdraw_only(mut self) -> Run {
        self.withdraw_only = true;
        self
    }

    pub fn drop_limit(mut self, pct: f64) -> Run {
        self.drop_limit_pct = Some(pct);
        self
    }

    pub fn out_dir(&self) -> PathBuf {
        self.scratch.join("out")
    }

    // The synopsis writes "--lef FILE..." and "--sidecar FILE...", read here as
    // one option followed by every file.
    pub fn args(&self) -> Vec<OsString> {
        if let Some(raw) = &self.raw {
            return raw.clone();
        }
        let mut args: Vec<OsString> = vec![self.command.clone().into(), "--lef".into()];
        args.extend(self.lefs.iter().map(|p| p.clone().into_os_string()));
        args.push("--def".into());
        args.push(self.def.clone().into_os_string());
        args.push("--sidecar".into());
        args.extend(self.sidecars.iter().map(|p| p.clone().into_os_string()));
        if let Some(rules) = &self.rules {
            args.push("--rules".into());
            args.push(rules.clone().into_os_string());
        }
        if let Some(pct) = self.drop_limit_pct {
            args.push("--drop-limit-pct".into());
            args.push(format!("{pct}").into());
        }
        if let Some(replay) = &self.replay {
            args.push("--replay".into());
            args.push(replay.clone().into_os_string());
        }
        if self.withdraw_only {
            args.push("--withdraw-only".into());
        }
        if let Some(changes) = &self.changes {
            args.push("--changes".into());
            args.push(changes.clone().into_os_string());
        }
        args.push("--report".into());
        args.push(self.report.clone().into_os_string());
        args
    }

    pub fn exec(&self) -> Outcome {
        let args = self.args();
        let command_line = std::iter::once(env!("CARGO_BIN_EXE_pgstrap").to_string())
            .chain(args.iter().map(|a| a.to_string_lossy().into_owned()))
            .collect::<Vec<_>>()
            .join(" ");
        let log = self.scratch.join("log");
        fs::create_dir_all(&log).unwrap();
        let stdout_path = log.join("stdout.txt");
        let stderr_path = log.join("stderr.txt");
        let mut child = Command::new(env!("CARGO_BIN_EXE_pgstrap"))
            .args(&args)
            .stdin(Stdio::null())
            .stdout(fs::File::create(&stdout_path).unwrap())
            .stderr(fs::File::create(&stderr_path).unwrap())
            .spawn()
            .unwrap_or_else(|e| panic!("cannot start {command_line}: {e}"));

        let start = Instant::now();
        let status = loop {
            if let Some(status) = child.try_wait().unwrap() {
                break status;
            }
            if start.elapsed() > RUN_TIMEOUT {
                let _ = child.kill();
                let _ = child.wait();
                panic!("timed out after {:?}: {command_line}", RUN_TIMEOUT);
            }
            sleep(Duration::from_millis(10));
        };
        Outcome {
            code: status.code(),
            stdout: read(&stdout_path),
            stderr: read(&stderr_path),
            command_line,
        }
    }

    /// Runs and insists on exit status 0 and a report.
    pub fn complete(&self) -> Report {
        let outcome = self.exec();
        outcome.expect_code(0);
        Report::load(&self.report)
    }

    pub fn result_changes(&self) -> Changes {
        Changes::load(self.changes.as_ref().expect("not a fix run"))
    }
}

impl Outcome {
    pub fn text(&self) -> String {
        format!("{}\n{}", self.stdout, self.stderr)
    }

    pub fn expect_code(&self, code: i32) -> &Outcome {
        assert_eq!(
            self.code,
            Some(code),
            "exit status {:?}, expected {code}\ncommand: {}\nstdout:\n{}\nstderr:\n{}",
            self.code,
            self.command_line,
            self.stdout,
            self.stderr
        );
        self
    }
}

// -----------------------------------------------------------------------------
// Line records
// -----------------------------------------------------------------------------

#[derive(Clone, Debug)]
pub struct Record {
    pub line: usize,
    pub fields: Vec<String>,
}

impl Record {
    pub fn key(&self) -> &str {
        &self.fields[0]
    }

    pub fn text(&self) -> String {
        self.fields.join(" ")
    }

    pub fn num(&self, index: usize) -> f64 {
        let field = self.field(index);
        number(field).unwrap_or_else(|| panic!("line {}: field {index} '{field}' is not a number: {}", self.line, self.text()))
    }

    pub fn int(&self, index: usize) -> i64 {
        let field = self.field(index);
        field
            .parse()
            .unwrap_or_else(|_| panic!("line {}: field {index} '{field}' is not an integer: {}", self.line, self.text()))
    }

    pub fn field(&self, index: usize) -> &str {
        self.fields
            .get(index)
            .unwrap_or_else(|| panic!("line {}: field {index} missing: {}", self.line, self.text()))
    }
}

/// Comments and blank lines dropped, every other line split into fields.
pub fn records(text: &str) -> Vec<Record> {
    text.lines()
        .enumerate()
        .filter_map(|(index, line)| {
            let body = line.split('#').next().unwrap_or("");
            let fields: Vec<String> = body.split_whitespace().map(str::to_string).collect();
            (!fields.is_empty()).then_some(Record { line: index + 1, fields })
        })
        .collect()
}

/// Decimal with an optional exponent, as the file formats allow.
pub fn number(text: &str) -> Option<f64> {
    let body = text.strip_prefix(['+', '-']).unwrap_or(text);
    let (mantissa, exponent) = match body.find(['e', 'E']) {
        Some(at) => (&body[..at], Some(&body[at + 1..])),
        None => (body, None),
    };
    let digits = mantissa.replace('.', "");
    let dots = mantissa.matches('.').count();
    if digits.is_empty() || dots > 1 || !digits.chars().all(|c| c.is_ascii_digit()) {
        return None;
    }
    if let Some(exponent) = exponent {
        let exponent = exponent.strip_prefix(['+', '-']).unwrap_or(exponent);
        if exponent.is_empty() || !exponent.chars().all(|c| c.is_ascii_digit()) {
            return None;
        }
    }
    text.parse().ok()
}

// -----------------------------------------------------------------------------
// Report
// -----------------------------------------------------------------------------

#[derive(Clone, Debug)]
pub struct NetFigure {
    pub worst_before: f64,
    pub worst_after: f64,
    pub fail_before: i64,
    pub fail_after: i64,
}

#[derive(Clone, Debug)]
pub struct Spot {
    pub id: String,
    pub net: String,
    pub mode: String,
    pub kind: String,
    pub rect: Rect,
    pub before: f64,
    pub after: f64,
    pub limit: f64,
    pub state: String,
    pub reason: String,
    pub detail: Vec<String>,
}

#[derive(Clone, Debug)]
pub struct GroupLine {
    pub id: String,
    pub kind: String,
    pub spot: String,
    pub state: String,
    pub gain: f64,
    pub metal_um2: f64,
    pub vias: i64,
    /// replayed or new
    pub origin: String,
}

#[derive(Clone, Debug)]
pub struct Report {
    pub path: PathBuf,
    pub text: String,
    pub records: Vec<Record>,
}

impl Report {
    pub fn load(path: &Path) -> Report {
        assert!(path.is_file(), "report {} was not written", path.display());
        let text = read(path);
        Report { path: path.to_path_buf(), records: records(&text), text }
    }

    fn all(&self, key: &str) -> Vec<&Record> {
        self.records.iter().filter(|r| r.key() == key).collect()
    }

    pub fn limit_drop(&self) -> f64 {
        let limits: Vec<_> = self.all("LIMIT").into_iter().filter(|r| r.field(1) == "drop").collect();
        assert_eq!(limits.len(), 1, "expected one LIMIT drop record in {}", self.path.display());
        limits[0].num(2)
    }

    pub fn net(&self, net: &str, mode: &str, unit: &str) -> NetFigure {
        let found: Vec<_> = self
            .all("NET")
            .into_iter()
            .filter(|r| r.fields.len() > 4 && r.field(1) == net && r.field(2) == mode && r.field(5) == unit)
            .collect();
        assert_eq!(found.len(), 1, "expected one NET {net} {mode} .. {unit} record in\n{}", self.text);
        let r = found[0];
        NetFigure { worst_before: r.num(3), worst_after: r.num(4), fail_before: r.int(6), fail_after: r.int(7) }
    }

    pub fn spots(&self) -> Vec<Spot> {
        self.all("SPOT")
            .into_iter()
            .map(|r| Spot {
                id: r.field(1).to_string(),
                net: r.field(2).to_string(),
                mode: r.field(3).to_string(),
                kind: r.field(4).to_string(),
                rect: Rect::new(r.int(5), r.int(6), r.int(7), r.int(8)),
                before: r.num(9),
                after: r.num(10),
                limit: r.num(11),
                state: r.field(12).to_string(),
                reason: r.field(13).to_string(),
                detail: r.fields[14..].to_vec(),
            })
            .collect()
    }

    pub fn groups(&self) -> Vec<GroupLine> {
        self.all("GROUP")
            .into_iter()
            .map(|r| {
                assert_eq!(r.fields.len(), 9, "line {}: GROUP takes eight fields: {}", r.line, r.text());
                let origin = r.field(8);
                assert!(origin == "replayed" || origin == "new", "line {}: GROUP origin '{origin}': {}", r.line, r.text());
                GroupLine {
                    id: r.field(1).to_string(),
                    kind: r.field(2).to_string(),
                    spot: r.field(3).to_string(),
                    state: r.field(4).to_string(),
                    gain: r.num(5),
                    metal_um2: r.num(6),
                    vias: r.int(7),
                    origin: origin.to_string(),
                }
            })
            .collect()
    }

    pub fn group(&self, id: &str) -> GroupLine {
        let found: Vec<_> = self.groups().into_iter().filter(|g| g.id == id).collect();
        assert_eq!(found.len(), 1, "expected one GROUP {id} record in\n{}", self.text);
        found[0].clone()
    }

    /// Group and reason of every DROPPED record.
    pub fn dropped(&self) -> Vec<(String, String)> {
        self.all("DROPPED").into_iter().map(|r| (r.field(1).to_string(), r.fields[2..].join(" "))).collect()
    }
}

// -----------------------------------------------------------------------------
// Change list
// -----------------------------------------------------------------------------

#[derive(Clone, Debug, PartialEq)]
pub struct Wire {
    pub net: String,
    pub layer: String,
    pub rect: Rect,
}

#[derive(Clone, Debug, PartialEq)]
pub struct Via {
    pub net: String,
    pub cut: String,
    pub cut_w: i64,
    pub cut_h: i64,
    pub rows: i64,
    pub cols: i64,
    pub x: i64,
    pub y: i64,
    pub space_x: i64,
    pub space_y: i64,
    pub bot_enc: (i64, i64),
    pub top_enc: (i64, i64),
}

#[derive(Clone, Debug)]
pub struct Group {
    pub id: String,
    pub kind: String,
    pub spot: String,
    pub wires: Vec<Wire>,
    pub vias: Vec<Via>,
}

#[derive(Clone, Debug)]
pub struct Changes {
    pub path: PathBuf,
    pub text: String,
    pub units: i64,
    pub design: String,
    pub groups: Vec<Group>,
}

impl Changes {
    /// Strict reader of the change-list grammar; any departure panics.
    pub fn load(path: &Path) -> Changes {
        assert!(path.is_file(), "change list {} was not written", path.display());
        let text = read(path);
        let first = text.lines().next().unwrap_or("");
        assert_eq!(first.split('#').next().unwrap().trim(), "PGSTRAP_CHANGES 1", "version line of {}", path.display());
        let mut units = None;
        let mut design = None;
        let mut groups: Vec<Group> = Vec::new();
        for record in records(&text).into_iter().skip(1) {
            let at = format!("{}:{}", path.display(), record.line);
            match record.key() {
                "UNITS" => {
                    assert_eq!(record.fields.len(), 2, "{at}: UNITS takes one field");
                    units = Some(record.int(1));
                }
                "DESIGN" => {
                    assert_eq!(record.fields.len(), 2, "{at}: DESIGN takes one field");
                    design = Some(record.field(1).to_string());
                }
                "GROUP" => {
                    assert_eq!(record.fields.len(), 4, "{at}: GROUP takes three fields");
                    groups.push(Group {
                        id: record.field(1).to_string(),
                        kind: record.field(2).to_string(),
                        spot: record.field(3).to_string(),
                        wires: Vec::new(),
                        vias: Vec::new(),
                    });
                }
                "WIRE" => {
                    assert_eq!(record.fields.len(), 8, "{at}: WIRE takes seven fields");
                    let group = open_group(&mut groups, record.field(1), &at);
                    group.wires.push(Wire {
                        net: record.field(2).to_string(),
                        layer: record.field(3).to_string(),
                        rect: Rect::new(record.int(4), record.int(5), record.int(6), record.int(7)),
                    });
                }
                "VIA" => {
                    assert_eq!(record.fields.len(), 16, "{at}: VIA takes 15 fields after its keyword");
                    let group = open_group(&mut groups, record.field(1), &at);
                    group.vias.push(Via {
                        net: record.field(2).to_string(),
                        cut: record.field(3).to_string(),
                        cut_w: record.int(4),
                        cut_h: record.int(5),
                        rows: record.int(6),
                        cols: record.int(7),
                        x: record.int(8),
                        y: record.int(9),
                        space_x: record.int(10),
                        space_y: record.int(11),
                        bot_enc: (record.int(12), record.int(13)),
                        top_enc: (record.int(14), record.int(15)),
                    });
                }
                other => panic!("{at}: record {other} is not in the change-list grammar"),
            }
        }
        Changes {
            path: path.to_path_buf(),
            text,
            units: units.expect("change list has no UNITS record"),
            design: design.expect("change list has no DESIGN record"),
            groups,
        }
    }

    pub fn group(&self, id: &str) -> &Group {
        self.groups.iter().find(|g| g.id == id).unwrap_or_else(|| panic!("no group {id} in\n{}", self.text))
    }

    /// Every shape of every group, without group identifiers.
    pub fn shapes(&self) -> Vec<String> {
        self.groups.iter().flat_map(|g| g.shapes()).collect()
    }

    /// The same list holding only the named groups.
    pub fn only(&self, ids: &[&str]) -> Changes {
        for id in ids {
            self.group(id);
        }
        let mut subset = self.clone();
        subset.groups.retain(|g| ids.contains(&g.id.as_str()));
        subset
    }
}

fn open_group<'a>(groups: &'a mut [Group], id: &str, at: &str) -> &'a mut Group {
    groups
        .iter_mut()
        .rev()
        .find(|g| g.id == id)
        .unwrap_or_else(|| panic!("{at}: group {id} is not opened above this record"))
}

impl Group {
    pub fn nets(&self) -> Vec<String> {
        let mut nets: Vec<String> =
            self.wires.iter().map(|w| w.net.clone()).chain(self.vias.iter().map(|v| v.net.clone())).collect();
        nets.sort();
        nets.dedup();
        nets
    }

    pub fn shapes(&self) -> Vec<String> {
        self.wires
            .iter()
            .map(|w| format!("WIRE {} {} {:?}", w.net, w.layer, w.rect))
            .chain(self.vias.iter().map(|v| format!("VIA {v:?}")))
            .collect()
    }

    pub fn shape_set(&self) -> BTreeSet<String> {
        self.shapes().into_iter().collect()
    }

    /// Every metal and cut rectangle of the group, with its layer.
    pub fn rects(&self) -> Vec<(String, Rect)> {
        let mut out: Vec<(String, Rect)> = self.wires.iter().map(|w| (w.layer.clone(), w.rect)).collect();
        for via in &self.vias {
            out.extend(via.rects());
        }
        out
    }
}

// -----------------------------------------------------------------------------
// Geometry
// -----------------------------------------------------------------------------

#[derive(Clone, Copy, Debug, PartialEq, Eq, Hash, PartialOrd, Ord)]
pub struct Rect {
    pub x0: i64,
    pub y0: i64,
    pub x1: i64,
    pub y1: i64,
}

impl Rect {
    pub fn new(x0: i64, y0: i64, x1: i64, y1: i64) -> Rect {
        Rect { x0: x0.min(x1), y0: y0.min(y1), x1: x0.max(x1), y1: y0.max(y1) }
    }

    pub fn um(x0: f64, y0: f64, x1: f64, y1: f64) -> Rect {
        Rect::new(dbu(x0), dbu(y0), dbu(x1), dbu(y1))
    }

    /// Edge-to-edge distance in dbu, zero when the rectangles touch or overlap.
    pub fn gap(&self, other: &Rect) -> f64 {
        let dx = (other.x0 - self.x1).max(self.x0 - other.x1).max(0) as f64;
        let dy = (other.y0 - self.y1).max(self.y0 - other.y1).max(0) as f64;
        (dx * dx + dy * dy).sqrt()
    }

    /// True when the rectangles share an area, not only an edge.
    pub fn overlaps(&self, other: &Rect) -> bool {
        self.x0 < other.x1 && other.x0 < self.x1 && self.y0 < other.y1 && other.y0 < self.y1
    }

    pub fn length(&self) -> i64 {
        self.width().max(self.height())
    }

    pub fn contains(&self, x: i64, y: i64) -> bool {
        self.x0 <= x && x <= self.x1 && self.y0 <= y && y <= self.y1
    }

    pub fn width(&self) -> i64 {
        self.x1 - self.x0
    }

    pub fn height(&self) -> i64 {
        self.y1 - self.y0
    }

    pub fn centre(&self) -> (i64, i64) {
        ((self.x0 + self.x1) / 2, (self.y0 + self.y1) / 2)
    }
}

pub fn dbu(um: f64) -> i64 {
    (um * DBU).round() as i64
}

pub const METALS: [&str; 7] = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"];
pub const CUTS: [&str; 6] = ["Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"];

/// Metal below and above a cut layer.
pub fn cut_metals(cut: &str) -> (&'static str, &'static str) {
    let index = CUTS.iter().position(|c| *c == cut).unwrap_or_else(|| panic!("unknown cut layer {cut}"));
    (METALS[index], METALS[index + 1])
}

/// Cut layers of a stack from Metal1 up to a metal.
pub fn stack_cuts(top_metal: &str) -> Vec<&'static str> {
    let index = METALS.iter().position(|m| *m == top_metal).unwrap_or_else(|| panic!("unknown metal {top_metal}"));
    CUTS[..index].to_vec()
}

pub fn via_rule(cut: &str) -> &'static str {
    match cut {
        "Via1" => "via1Array",
        "Via2" => "via2Array",
        "Via3" => "via3Array",
        "Via4" => "via4Array",
        "TopVia1" => "viagen56",
        "TopVia2" => "viagen67",
        other => panic!("unknown cut layer {other}"),
    }
}

impl Via {
    pub fn cut_box(&self) -> Rect {
        let width = self.cols * self.cut_w + (self.cols - 1) * self.space_x;
        let height = self.rows * self.cut_h + (self.rows - 1) * self.space_y;
        Rect::new(self.x - width / 2, self.y - height / 2, self.x - width / 2 + width, self.y - height / 2 + height)
    }

    pub fn rects(&self) -> Vec<(String, Rect)> {
        let cuts = self.cut_box();
        let (bottom, top) = cut_metals(&self.cut);
        let grow = |(ex, ey): (i64, i64)| Rect::new(cuts.x0 - ex, cuts.y0 - ey, cuts.x1 + ex, cuts.y1 + ey);
        vec![
            (bottom.to_string(), grow(self.bot_enc)),
            (self.cut.clone(), cuts),
            (top.to_string(), grow(self.top_enc)),
        ]
    }
}

// -----------------------------------------------------------------------------
// Change list into DEF
// -----------------------------------------------------------------------------

/// Adds every WIRE and VIA of a change list to the DEF as special wiring of
/// its net, as pgstrap::apply would. Special-wire paths have flush ends, so a
/// path of the rectangle's short side as width reproduces it exactly.
pub fn apply_changes(def: &str, changes: &Changes) -> String {
    let mut via_defs: BTreeMap<String, String> = BTreeMap::new();
    let mut paths: BTreeMap<String, Vec<String>> = BTreeMap::new();
    let mut rects: BTreeMap<String, Vec<String>> = BTreeMap::new();

    for group in &changes.groups {
        for wire in &group.wires {
            let r = wire.rect;
            let horizontal = r.width() >= r.height();
            let (width, sum) = if horizontal { (r.height(), r.y0 + r.y1) } else { (r.width(), r.x0 + r.x1) };
            if sum % 2 == 0 {
                let line = if horizontal {
                    format!("NEW {} {} + SHAPE STRIPE ( {} {} ) ( {} {} )", wire.layer, width, r.x0, sum / 2, r.x1, sum / 2)
                } else {
                    format!("NEW {} {} + SHAPE STRIPE ( {} {} ) ( {} {} )", wire.layer, width, sum / 2, r.y0, sum / 2, r.y1)
                };
                paths.entry(wire.net.clone()).or_default().push(line);
            } else {
                rects
                    .entry(wire.net.clone())
                    .or_default()
                    .push(format!("+ RECT {} ( {} {} ) ( {} {} )", wire.layer, r.x0, r.y0, r.x1, r.y1));
            }
        }
        for via in &group.vias {
            let (bottom, top) = cut_metals(&via.cut);
            let name = format!(
                "pgx_{}_{}x{}_{}x{}_{}x{}_{}_{}_{}_{}",
                via.cut,
                via.cut_w,
                via.cut_h,
                via.rows,
                via.cols,
                via.space_x,
                via.space_y,
                via.bot_enc.0,
                via.bot_enc.1,
                via.top_enc.0,
                via.top_enc.1
            );
            via_defs.entry(name.clone()).or_insert_with(|| {
                format!(
                    "- {name} + VIARULE {} + CUTSIZE {} {} + LAYERS {bottom} {} {top} + CUTSPACING {} {} + ENCLOSURE {} {} {} {} + ROWCOL {} {} ;",
                    via_rule(&via.cut),
                    via.cut_w,
                    via.cut_h,
                    via.cut,
                    via.space_x,
                    via.space_y,
                    via.bot_enc.0,
                    via.bot_enc.1,
                    via.top_enc.0,
                    via.top_enc.1,
                    via.rows,
                    via.cols
                )
            });
            paths
                .entry(via.net.clone())
                .or_default()
                .push(format!("NEW {bottom} 0 + SHAPE STRIPE ( {} {} ) {name}", via.x, via.y));
        }
    }

    let mut out: Vec<String> = Vec::new();
    let mut in_special = false;
    let mut current_net: Option<String> = None;
    let mut vias_seen = false;
    for line in def.lines() {
        let trimmed = line.trim();
        if let Some(count) = trimmed.strip_prefix("VIAS ").and_then(|rest| rest.trim_end_matches(';').trim().parse::<usize>().ok()) {
            out.push(format!("VIAS {} ;", count + via_defs.len()));
            vias_seen = true;
            continue;
        }
        if trimmed == "END VIAS" {
            out.extend(via_defs.values().cloned());
        }
        if trimmed.starts_with("COMPONENTS") && !vias_seen {
            out.push(format!("VIAS {} ;", via_defs.len()));
            out.extend(via_defs.values().cloned());
            out.push("END VIAS".to_string());
            vias_seen = true;
        }
        if trimmed.starts_with("SPECIALNETS") {
            in_special = true;
        } else if trimmed == "END SPECIALNETS" {
            in_special = false;
        } else if in_special && trimmed.starts_with("- ") {
            current_net = trimmed.split_whitespace().nth(1).map(str::to_string);
        } else if in_special && trimmed == ";" {
            if let Some(net) = current_net.take() {
                for added in paths.remove(&net).unwrap_or_default() {
                    out.push(format!("    {added}"));
                }
                for added in rects.remove(&net).unwrap_or_default() {
                    out.push(format!("  {added}"));
                }
            }
        }
        out.push(line.to_string());
    }
    assert!(
        paths.is_empty() && rects.is_empty(),
        "change list names nets that the DEF has no special-net entry for: {:?}",
        paths.keys().chain(rects.keys()).collect::<Vec<_>>()
    );
    out.join("\n") + "\n"
}

// -----------------------------------------------------------------------------
// Checks
// -----------------------------------------------------------------------------

pub fn assert_close(actual: f64, expected: f64, tolerance: f64, what: &str) {
    let error = (actual - expected).abs() / expected.abs().max(1e-12);
    assert!(
        error <= tolerance,
        "{what}: got {actual}, expected {expected} within {:.2}% (off by {:.3}%)",
        tolerance * 100.0,
        error * 100.0
    );
}

/// True when the text holds the number as a whole token.
pub fn names_number(text: &str, value: u64) -> bool {
    let wanted = value.to_string();
    text.split(|c: char| !c.is_ascii_digit()).any(|token| token == wanted)
}

/// Line number, counted from 1, of the only line of a file holding a string.
pub fn line_of(path: &Path, needle: &str) -> u64 {
    let text = read(path);
    let hits: Vec<usize> = text.lines().enumerate().filter(|(_, l)| l.contains(needle)).map(|(i, _)| i + 1).collect();
    assert_eq!(hits.len(), 1, "'{needle}' should occur on exactly one line of {}", path.display());
    hits[0] as u64
}

/// Every number in a text, for messages that name a place.
pub fn numbers_in(text: &str) -> Vec<f64> {
    text.split(|c: char| !(c.is_ascii_digit() || c == '.' || c == '-' || c == 'e' || c == 'E'))
        .filter_map(|token| number(token.trim_matches(['.', '-', 'e', 'E'])))
        .collect()
}

pub fn track_x(index: i64) -> f64 {
    1.46 + 2.28 * index as f64
}

pub fn middle_track(width_um: f64) -> i64 {
    ((width_um / 2.0 - 1.46) / 2.28).round() as i64
}

// -----------------------------------------------------------------------------
// Replays and guard rounds
// -----------------------------------------------------------------------------

pub const SPOT_REASONS: [&str; 7] =
    ["no_free_track", "stack_blocked", "dont_touch", "macro_internal", "timing_keepout", "iteration_limit", "withdraw_only"];

/// Applies a change list to the run's DEF and checks the result with the
/// run's own sidecars and rules.
pub fn check_applied(run: &Run, changes: &Changes, name: &str) -> Report {
    let dir = scratch(name);
    let def = dir.join("applied.def");
    write(&def, &apply_changes(&read(&run.def), changes));
    let mut again = Run::new(&dir, "check", def, run.sidecars.clone());
    again.rules = run.rules.clone();
    again.complete()
}

pub fn open_spots(report: &Report) -> Vec<Spot> {
    report.spots().into_iter().filter(|s| s.state == "open").collect()
}

pub fn assert_open_reasons(report: &Report) {
    for spot in open_spots(report) {
        assert!(
            SPOT_REASONS.contains(&spot.reason.as_str()),
            "open hot spot {} carries reason '{}', not one of {SPOT_REASONS:?}\n{}",
            spot.id,
            spot.reason,
            report.text
        );
    }
}

/// A replayed group written back whole, under its own identifier.
pub fn assert_kept_unchanged(report: &Report, result: &Changes, original: &Group) {
    let line = report.group(&original.id);
    assert_eq!(line.state, "kept", "group {} should be kept:\n{}", original.id, report.text);
    assert_eq!(line.origin, "replayed", "GROUP {} origin", original.id);
    let written: Vec<&Group> = result.groups.iter().filter(|g| g.id == original.id).collect();
    assert_eq!(written.len(), 1, "kept group {} should appear once in the new list:\n{}", original.id, result.text);
    assert_eq!(written[0].shape_set(), original.shape_set(), "kept group {} changed its shapes", original.id);
}

/// A replayed group dropped with a reason, none of its shapes left behind.
pub fn assert_dropped_with_reason(report: &Report, result: &Changes, original: &Group) {
    let reasons: Vec<String> =
        report.dropped().into_iter().filter(|(id, _)| *id == original.id).map(|(_, reason)| reason).collect();
    assert_eq!(reasons.len(), 1, "expected one DROPPED record for {}:\n{}", original.id, report.text);
    assert!(!reasons[0].trim().is_empty(), "DROPPED {} carries no reason", original.id);
    let line = report.group(&original.id);
    assert_eq!(line.state, "dropped", "GROUP {} state", original.id);
    assert_eq!(line.origin, "replayed", "GROUP {} origin", original.id);
    let written: BTreeSet<String> = result.shapes().into_iter().collect();
    let left: Vec<String> = original.shape_set().intersection(&written).cloned().collect();
    assert!(left.is_empty(), "dropped group {} left shapes in the new list: {left:?}", original.id);
}

/// Groups of a result that the replayed list did not hold.
pub fn new_groups<'a>(result: &'a Changes, replayed: &Changes) -> Vec<&'a Group> {
    let old: BTreeSet<String> = replayed.shapes().into_iter().collect();
    result.groups.iter().filter(|g| g.shape_set().is_disjoint(&old)).collect()
}
