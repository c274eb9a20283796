// =============================================================================
// geom.rs — rectangles, orientations and unit conversion
// =============================================================================

#[derive(Debug, Clone, Copy, PartialEq, Eq, Hash, Default)]
pub struct Rect {
    pub x0: i64,
    pub y0: i64,
    pub x1: i64,
    pub y1: i64,
}

impl Rect {
    pub fn new(xa: i64, ya: i64, xb: i64, yb: i64) -> Self {
        Rect { x0: xa.min(xb), y0: ya.min(yb), x1: xa.max(xb), y1: ya.max(yb) }
    }

    pub fn width(&self) -> i64 {
        self.x1 - self.x0
    }

    pub fn height(&self) -> i64 {
        self.y1 - self.y0
    }

    pub fn area(&self) -> f64 {
        self.width() as f64 * self.height() as f64
    }

    pub fn center(&self) -> (i64, i64) {
        ((self.x0 + self.x1) / 2, (self.y0 + self.y1) / 2)
    }

    /// Shares area or an edge.
    pub fn touches(&self, other: &Rect) -> bool {
        self.x0 <= other.x1 && other.x0 <= self.x1 && self.y0 <= other.y1 && other.y0 <= self.y1
    }

    /// Shares area of non-zero size.
    pub fn overlaps(&self, other: &Rect) -> bool {
        self.x0 < other.x1 && other.x0 < self.x1 && self.y0 < other.y1 && other.y0 < self.y1
    }

    pub fn intersection(&self, other: &Rect) -> Option<Rect> {
        let r = Rect {
            x0: self.x0.max(other.x0),
            y0: self.y0.max(other.y0),
            x1: self.x1.min(other.x1),
            y1: self.y1.min(other.y1),
        };
        if r.x0 <= r.x1 && r.y0 <= r.y1 {
            Some(r)
        } else {
            None
        }
    }

    pub fn contains_point(&self, x: i64, y: i64) -> bool {
        x >= self.x0 && x <= self.x1 && y >= self.y0 && y <= self.y1
    }

    pub fn contains(&self, other: &Rect) -> bool {
        other.x0 >= self.x0 && other.x1 <= self.x1 && other.y0 >= self.y0 && other.y1 <= self.y1
    }

    pub fn expand(&self, d: i64) -> Rect {
        Rect { x0: self.x0 - d, y0: self.y0 - d, x1: self.x1 + d, y1: self.y1 + d }
    }

    pub fn expand_xy(&self, dx: i64, dy: i64) -> Rect {
        Rect { x0: self.x0 - dx, y0: self.y0 - dy, x1: self.x1 + dx, y1: self.y1 + dy }
    }

    pub fn union(&self, other: &Rect) -> Rect {
        Rect {
            x0: self.x0.min(other.x0),
            y0: self.y0.min(other.y0),
            x1: self.x1.max(other.x1),
            y1: self.y1.max(other.y1),
        }
    }

    pub fn translate(&self, dx: i64, dy: i64) -> Rect {
        Rect { x0: self.x0 + dx, y0: self.y0 + dy, x1: self.x1 + dx, y1: self.y1 + dy }
    }

    /// Euclidean gap between two rectangles, 0 when they touch.
    pub fn gap(&self, other: &Rect) -> f64 {
        let dx = (other.x0 - self.x1).max(self.x0 - other.x1).max(0) as f64;
        let dy = (other.y0 - self.y1).max(self.y0 - other.y1).max(0) as f64;
        (dx * dx + dy * dy).sqrt()
    }

    /// The rectangle that spans the gap between two rectangles, or their overlap.
    pub fn between(&self, other: &Rect) -> Rect {
        let span = |a0: i64, a1: i64, b0: i64, b1: i64| {
            if b0 > a1 {
                (a1, b0)
            } else if a0 > b1 {
                (b1, a0)
            } else {
                (a0.max(b0), a1.min(b1))
            }
        };
        let (x0, x1) = span(self.x0, self.x1, other.x0, other.x1);
        let (y0, y1) = span(self.y0, self.y1, other.y0, other.y1);
        Rect::new(x0, y0, x1, y1)
    }

    /// Length over which the two rectangles run side by side.
    pub fn parallel_run(&self, other: &Rect) -> i64 {
        let px = self.x1.min(other.x1) - self.x0.max(other.x0);
        let py = self.y1.min(other.y1) - self.y0.max(other.y0);
        px.max(py).max(0)
    }

    pub fn is_horizontal(&self) -> bool {
        self.width() >= self.height()
    }

    pub fn max_side(&self) -> i64 {
        self.width().max(self.height())
    }

    pub fn min_side(&self) -> i64 {
        self.width().min(self.height())
    }
}

#[derive(Debug, Clone, Copy, PartialEq, Eq)]
pub enum Orient {
    N,
    S,
    E,
    W,
    FN,
    FS,
    FE,
    FW,
}

impl Orient {
    pub fn parse(token: &str) -> Option<Orient> {
        Some(match token {
            "N" | "R0" => Orient::N,
            "S" | "R180" => Orient::S,
            "E" | "R270" => Orient::E,
            "W" | "R90" => Orient::W,
            "FN" | "MY" => Orient::FN,
            "FS" | "MX" => Orient::FS,
            "FE" | "MYR90" => Orient::FE,
            "FW" | "MXR90" => Orient::FW,
            _ => return None,
        })
    }

    pub fn swaps_axes(&self) -> bool {
        matches!(self, Orient::E | Orient::W | Orient::FE | Orient::FW)
    }
}

/// Placement of a master of size `w` by `h` with its placed lower left at `x`, `y`.
#[derive(Debug, Clone, Copy)]
pub struct Transform {
    pub x: i64,
    pub y: i64,
    pub w: i64,
    pub h: i64,
    pub orient: Orient,
}

impl Transform {
    pub fn point(&self, px: i64, py: i64) -> (i64, i64) {
        let (w, h) = (self.w, self.h);
        let (tx, ty) = match self.orient {
            Orient::N => (px, py),
            Orient::S => (w - px, h - py),
            Orient::W => (h - py, px),
            Orient::E => (py, w - px),
            Orient::FN => (w - px, py),
            Orient::FS => (px, h - py),
            Orient::FE => (h - py, w - px),
            Orient::FW => (py, px),
        };
        (tx + self.x, ty + self.y)
    }

    pub fn rect(&self, r: &Rect) -> Rect {
        let (ax, ay) = self.point(r.x0, r.y0);
        let (bx, by) = self.point(r.x1, r.y1);
        Rect::new(ax, ay, bx, by)
    }
}

/// Microns to database units, rounded to the nearest unit.
pub fn dbu(um: f64, per_um: i64) -> i64 {
    (um * per_um as f64).round() as i64
}
