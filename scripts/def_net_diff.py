#!/usr/bin/env python3
"""Toulonet-PUD: compare the routed nets of two DEF files, the release's and an ECO's.

Every net of the release's NETS section that the ECO did not route (the names in --routed) must
have the same routing statements in the ECO's DEF, taken as a set, so that the order in which a
router writes them does not count. A net that differs is listed with the statements that it
gained and lost, and the patches (RECT statements) that it gained are counted by layer. A net of
the release that the ECO's DEF lacks, a DEF without a NETS section or an empty --routed list
fails. Exit 0 only when no kept net differs.
"""

import argparse
import collections
import re
import sys

NET_START = re.compile(r"\s*- (\S+)")


def read_nets(path):
    """Return {net name: [statement lines after its first line]} of a DEF's NETS section."""
    nets = {}
    current = None
    in_nets = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("NETS "):
                in_nets = True
                continue
            if line.startswith("END NETS"):
                break
            if not in_nets:
                continue
            match = NET_START.match(line)
            if match:
                current = match.group(1)
                nets[current] = []
                continue
            if current is None:
                raise SystemExit(f"def_net_diff: a line before the first net in {path}: {line!r}")
            nets[current].append(line)
    if not in_nets:
        raise SystemExit(f"def_net_diff: no NETS section in {path}")
    return nets


def statements(lines):
    """The routing statements of a net as a set, without the ROUTED and NEW keywords."""
    found = set()
    for line in lines:
        text = line.strip().rstrip(";").strip()
        text = re.sub(r"^\+ ROUTED |^NEW ", "", text)
        if text:
            found.add(text)
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("release_def")
    parser.add_argument("eco_def")
    parser.add_argument("--routed", required=True,
                        help="file with the names of the nets that the ECO routed, one a line")
    parser.add_argument("--show", type=int, default=10, help="differing nets to print")
    args = parser.parse_args()

    with open(args.routed) as handle:
        routed = {line.strip() for line in handle if line.strip()}
    if not routed:
        raise SystemExit(f"def_net_diff: no routed nets in {args.routed}")
    release = read_nets(args.release_def)
    eco = read_nets(args.eco_def)

    missing = [name for name in release if name not in eco and name not in routed]
    differing = []
    patches = collections.Counter()
    for name, lines in release.items():
        if name in routed or name not in eco:
            continue
        before = statements(lines)
        after = statements(eco[name])
        if before != after:
            gained = sorted(after - before)
            differing.append((name, gained, sorted(before - after)))
            for text in gained:
                if " RECT " in text:
                    patches[text.split()[0]] += 1

    kept = len(release) - len([name for name in release if name in routed])
    print(f"def_net_diff: {len(release)} nets in the release, {len(eco)} in the ECO, "
          f"{len(routed)} routed by the ECO, {kept} kept")
    for name, gained, lost in differing[:args.show]:
        print(f"  {name}: gained {gained}, lost {lost}")
    print(f"def_net_diff: {len(differing)} kept nets differ; patches gained by layer: "
          f"{dict(sorted(patches.items()))}; {len(missing)} release nets missing")
    if missing:
        print(f"  missing: {missing[:args.show]}")
    return 1 if differing or missing else 0


if __name__ == "__main__":
    sys.exit(main())
