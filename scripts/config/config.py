#!/usr/bin/env python3
"""usage: scripts/config/config.py CONFIG [FIELD]

Reads signoff/CONFIG.toml, its design file and that file's defines. FIELD is
one of lanes, defines (NAME=VALUE joined by commas, or -), define_flags
(-DNAME=VALUE words), design, flow_config, period_ps (the clk period of the
design file), period_ns, or make (lanes, defines, design, flow_config and
period_ps on one line, the default).
"""
import json
import os
import re
import sys
import tomllib

ROOT = os.path.abspath(os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", ".."))
LANES_DEFINE = "PLUMBLINE_LANES"
DEFAULT_LANES = 4
FIELDS = ("lanes", "defines", "define_flags", "design", "flow_config", "period_ps", "period_ns", "make")
PERIOD_VARIABLE = "CLK_PERIOD_PS"


class ConfigError(Exception):
    pass


def read(name):
    if not re.fullmatch(r"[A-Za-z0-9_]+", name or ""):
        raise ConfigError("'%s' is not a configuration name" % name)
    toml_path = os.path.join("signoff", name + ".toml")
    try:
        with open(os.path.join(ROOT, toml_path), "rb") as f:
            signoff = tomllib.load(f)
    except FileNotFoundError:
        known = sorted(entry[:-5] for entry in os.listdir(os.path.join(ROOT, "signoff"))
                       if entry.endswith(".toml") and not entry.endswith(".limits.toml"))
        raise ConfigError("no configuration %s (no %s); known: %s" % (name, toml_path, " ".join(known)))
    except tomllib.TOMLDecodeError as error:
        raise ConfigError("%s does not read: %s" % (toml_path, error))

    design = signoff.get("design")
    if not isinstance(design, str) or not design:
        raise ConfigError("%s names no design file" % toml_path)
    try:
        with open(os.path.join(ROOT, design)) as f:
            design_data = json.load(f)
    except (OSError, ValueError) as error:
        raise ConfigError("design file %s of %s does not read: %s" % (design, toml_path, error))

    defines = design_data.get("defines", [])
    if not isinstance(defines, list) or not all(isinstance(d, str) and d for d in defines):
        raise ConfigError("%s: defines is not a list of NAME=VALUE words" % design)
    lanes = DEFAULT_LANES
    for define in defines:
        if not re.fullmatch(r"[A-Za-z_]\w*(=\S+)?", define) or "," in define:
            raise ConfigError("%s: define '%s' is not NAME or NAME=VALUE" % (design, define))
        define_name, _, value = define.partition("=")
        if define_name == LANES_DEFINE:
            if not re.fullmatch(r"[0-9]+", value):
                raise ConfigError("%s: %s has no lane count in '%s'" % (design, LANES_DEFINE, define))
            lanes = int(value)
    if lanes < 1:
        raise ConfigError("%s: %d lanes" % (design, lanes))

    flow_config = (design_data.get("flow") or {}).get("config")
    if not isinstance(flow_config, str) or not flow_config:
        raise ConfigError("%s names no flow configuration (flow.config)" % design)

    # The constraints read the clk period from CLK_PERIOD_PS, which every
    # sign-off mode sets and which must match the period that the bench runs.
    period_ns = None
    for clock in design_data.get("clocks") or []:
        if isinstance(clock, dict) and clock.get("port") == "clk":
            period_ns = clock.get("period_ns")
    if not isinstance(period_ns, (int, float)) or period_ns <= 0:
        raise ConfigError("%s gives no period for clk" % design)
    period_ps = "%.1f" % (period_ns * 1000)
    if abs(float(period_ps) - period_ns * 1000) > 1e-6:
        raise ConfigError("%s: clk period %s ns is not a whole tenth of a ps" % (design, period_ns))
    modes = signoff.get("mode") or []
    if not modes:
        raise ConfigError("%s has no [[mode]]" % toml_path)
    for mode in modes:
        value = (mode.get("vars") or {}).get(PERIOD_VARIABLE)
        if value != period_ps:
            raise ConfigError("%s: mode %s sets %s = %r, the clk period of %s is %s ps"
                              % (toml_path, mode.get("name"), PERIOD_VARIABLE, value, design, period_ps))

    return {
        "period_ps": period_ps,
        "period_ns": "%g" % period_ns,
        "lanes": lanes,
        "defines": ",".join(defines) if defines else "-",
        "define_flags": " ".join("-D" + define for define in defines),
        "design": design,
        "flow_config": flow_config,
    }


def main(argv):
    if len(argv) not in (2, 3) or (len(argv) == 3 and argv[2] not in FIELDS):
        sys.stderr.write(__doc__)
        return 2
    try:
        values = read(argv[1])
    except ConfigError as error:
        sys.stderr.write("CONFIG FAIL: %s\n" % error)
        return 1
    field = argv[2] if len(argv) == 3 else "make"
    if field == "make":
        print(values["lanes"], values["defines"], values["design"], values["flow_config"], values["period_ps"])
    else:
        print(values[field])
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
