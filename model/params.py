"""Settings of chest_core, read from rtl/core/chest_pkg.sv."""

import re
from pathlib import Path

PACKAGE = Path(__file__).resolve().parent.parent / "rtl" / "core" / "chest_pkg.sv"

_LOCALPARAM = re.compile(
    r"^\s*localparam\s+(?:int|integer|logic\s*\[\s*\d+\s*:\s*0\s*\]|bit\s*\[\s*\d+\s*:\s*0\s*\])"
    r"\s+([A-Z][A-Z0-9_]*)\s*=\s*([^;]+?)\s*;\s*(?://.*)?$")
_SIZED = re.compile(r"^(\d+)'([bhdBHD])([0-9a-fA-F_]+)$")


class ParamError(ValueError):
    pass


def _value(text, line_number):
    text = text.strip()
    if re.fullmatch(r"-?\d[\d_]*", text):
        return int(text.replace("_", ""))
    sized = _SIZED.match(text)
    if sized:
        width, base, digits = sized.groups()
        radix = {"b": 2, "h": 16, "d": 10}[base.lower()]
        value = int(digits.replace("_", ""), radix)
        if value >= 1 << int(width):
            raise ParamError(f"chest_pkg.sv:{line_number}: {text} does not fit {width} bits")
        return value
    raise ParamError(f"chest_pkg.sv:{line_number}: cannot read value {text!r}")


def read_package(path=PACKAGE):
    """Return {NAME: int} for every localparam, failing on any line it cannot read."""
    params = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if "localparam" not in line.split("//")[0]:
            continue
        match = _LOCALPARAM.match(line)
        if not match:
            raise ParamError(f"{path}:{number}: cannot parse {line.strip()!r}")
        name, text = match.groups()
        if name in params:
            raise ParamError(f"{path}:{number}: {name} defined twice")
        params[name] = _value(text, number)
    if not params:
        raise ParamError(f"{path}: no localparam found")
    return params


class Params:
    """Attribute access to the package values, plus the shift vectors as lists."""

    def __init__(self, values=None, **overrides):
        self.values = dict(read_package() if values is None else values)
        for name, value in overrides.items():
            if name not in self.values:
                raise ParamError(f"unknown parameter {name}")
            self.values[name] = value

    def __getattr__(self, name):
        try:
            return self.__dict__["values"][name]
        except KeyError:
            raise AttributeError(name) from None

    def shifts(self, name, stages):
        word = self.values[name]
        return [(word >> stage) & 1 for stage in range(stages)]

    def replace(self, **overrides):
        return Params(self.values, **overrides)


def load(**overrides):
    return Params(**overrides)
