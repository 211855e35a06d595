# ----------------------------------------------------------------------------
# em_limits.py - kit current-density limits and judged items
# ----------------------------------------------------------------------------

from dataclasses import dataclass

# ============================================================================
# Limits
# ============================================================================

# SG13G2 Process Specification, section 2.15, Maximum Current Densities,
# for 11 years at 105 C.  Metal1 to Metal5 carry a fixed current up to a
# width and a current per micron above it; the two give the same figure at
# the boundary.  Cuts carry a current each.
WIRES = {
    #  layer        least width  fixed up to  fixed mA  mA per um above
    "Metal1":     (0.16,        0.36,        0.36,     1.0),
    "Metal2":     (0.20,        0.30,        0.60,     2.0),
    "Metal3":     (0.20,        0.30,        0.60,     2.0),
    "Metal4":     (0.20,        0.30,        0.60,     2.0),
    "Metal5":     (0.20,        0.30,        0.60,     2.0),
    "TopMetal1":  (None,        None,        None,     15.0),
    "TopMetal2":  (None,        None,        None,     16.0),
}

CUTS = {
    "Cont":    0.3,
    "Via1":    0.4,
    "Via2":    0.4,
    "Via3":    0.4,
    "Via4":    0.4,
    "TopVia1": 1.4,
    "TopVia2": 10.0,
}

# Cut layer between two routing layers, for items that name their ends
BETWEEN = {
    ("Metal1", "Metal2"): "Via1",
    ("Metal2", "Metal3"): "Via2",
    ("Metal3", "Metal4"): "Via3",
    ("Metal4", "Metal5"): "Via4",
    ("Metal5", "TopMetal1"): "TopVia1",
    ("TopMetal1", "TopMetal2"): "TopVia2",
}


class NoLimit(Exception):
    """A layer or width that the kit's table does not cover."""


def wire_limit_ma(layer, width_um, scale=1.0):
    if layer not in WIRES:
        raise NoLimit(f"no current limit for layer {layer}")
    least, fixed_to, fixed_ma, per_um = WIRES[layer]
    # Drawn widths come from database units, so a width on a boundary may
    # read a hair under it
    if least is not None and width_um < least - 1e-6:
        raise NoLimit(f"{layer} width {width_um:.3f} um is under the table's {least} um")
    if fixed_to is not None and width_um <= fixed_to + 1e-6:
        return fixed_ma * scale
    return per_um * width_um * scale


def cut_limit_ma(layer, cuts, scale=1.0):
    if layer not in CUTS:
        raise NoLimit(f"no current limit for cut layer {layer}")
    if cuts < 1:
        raise NoLimit(f"{layer} array with {cuts} cuts")
    return CUTS[layer] * cuts * scale


def cut_between(lower, upper):
    key = (lower, upper) if (lower, upper) in BETWEEN else (upper, lower)
    if key not in BETWEEN:
        raise NoLimit(f"no cut layer between {lower} and {upper}")
    return BETWEEN[key]


# ============================================================================
# Judged items
# ============================================================================

@dataclass
class Item:
    net: str
    kind: str          # "wire", "via", "pin" or "source"
    layer: str
    size: float        # drawn width in um for a wire, cuts for a via
    current_ma: float
    limit_ma: float
    where: str = ""    # location or instance

    @property
    def ratio(self):
        return self.current_ma / self.limit_ma

    def line(self):
        size = f"{self.size:.3f} um" if self.kind != "via" else f"{int(self.size)} cuts"
        return (f"{self.net:<28} {self.kind:<6} {self.layer:<9} {size:>11} {self.current_ma:10.4f} mA "
                f"{self.limit_ma:9.3f} mA {self.ratio:7.3f}  {self.where}")
