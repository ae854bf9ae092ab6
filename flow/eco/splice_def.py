#!/usr/bin/env python3
"""Put the routing of the touched nets into the patched DEF.

usage: splice_def.py PATCHED_DEF ROUTED_DEF TOUCHED_NETS OUT_DEF
"""
import re
import sys


def net_blocks(lines):
    """Statements of the NETS section by net name, with the section's span."""
    start = next(i for i, line in enumerate(lines) if re.match(r"NETS \d+ ;", line))
    end = next(i for i in range(start, len(lines)) if lines[i].startswith("END NETS"))
    blocks = {}
    name = None
    for index in range(start + 1, end):
        match = re.match(r"\s*- (\S+)", lines[index])
        if match:
            name = match.group(1)
            blocks[name] = []
        if name is None:
            raise SystemExit(f"unexpected line {index + 1} in NETS: {lines[index]!r}")
        blocks[name].append(lines[index])
    return start, end, blocks


def main():
    patched_file, routed_file, touched_file, out_file = sys.argv[1:]
    with open(patched_file) as handle:
        patched = handle.readlines()
    with open(routed_file) as handle:
        routed = handle.readlines()
    with open(touched_file) as handle:
        touched = {line.strip().replace("\\", "") for line in handle if line.strip()}

    start, end, blocks = net_blocks(patched)
    _, _, routed_blocks = net_blocks(routed)
    # DEF escapes brackets and slashes in names
    by_plain = {name.replace("\\", ""): name for name in blocks}
    missing = []
    for net in sorted(touched):
        name = by_plain.get(net)
        if name is None or name not in routed_blocks:
            missing.append(net)
            continue
        if not any("ROUTED" in line for line in routed_blocks[name]) and len(blocks[name]) > 0:
            missing.append(net)
            continue
        blocks[name] = routed_blocks[name]
    if missing:
        raise SystemExit(f"{len(missing)} touched nets lack routing in {routed_file}: {missing[:5]}")

    body = [line for name in blocks for line in blocks[name]]
    with open(out_file, "w") as handle:
        handle.writelines(patched[: start + 1] + body + patched[end:])
    print(f"{len(touched)} nets spliced into {out_file}")


if __name__ == "__main__":
    main()
