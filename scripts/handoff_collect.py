#!/usr/bin/env python3
# Hand-off collection and manifest

import argparse
import hashlib
import shutil
import subprocess
import sys
from pathlib import Path


def git(*arguments):
    result = subprocess.run(["git", *arguments], capture_output=True, text=True)
    if result.returncode:
        sys.exit(f"handoff: git {' '.join(arguments)} failed: {result.stderr.strip()}")
    return result.stdout.strip()


def commit_of(paths):
    """The last commit that changed these inputs, and whether the checkout changes them."""
    commit = git("log", "-1", "--format=%h", "--", *paths)
    if not commit:
        return "not committed"
    if git("status", "--porcelain", "--", *paths):
        return f"{commit}, with local changes"
    return commit


def shown(path):
    """A path under the checkout relative to it, any other in full."""
    path = Path(path).absolute()
    return path.relative_to(Path.cwd()) if path.is_relative_to(Path.cwd()) else path


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def table(header, rows):
    widths = [max(len(str(row[column])) for row in [header, *rows]) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(f"{cell:<{width}}" for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(f"{cell:<{width}}" for cell, width in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    return "\n".join(lines)


parser = argparse.ArgumentParser()
parser.add_argument("--out", required=True, type=Path)
parser.add_argument("--level", nargs=3, action="append", required=True, metavar=("NAME", "BUILD", "FINISH"),
                    help="FINISH is the script of the stage that wrote 6_final, or SCRIPT:LOG with its own log")
parser.add_argument("--corners", nargs="+", required=True)
parser.add_argument("--modes", nargs="+", required=True)
parser.add_argument("--layout-inputs", nargs="+", required=True)
parser.add_argument("--sdc-script", required=True)
parser.add_argument("--final-log", default="6_finish.log", help="log of the stage that wrote 6_final")
parser.add_argument("--gds", nargs=2, metavar=("SCRIPT", "LOG"), help="script and log that wrote 6_final.gds, if not the stage's")
parser.add_argument("--extraction", nargs=2, default=["flow/extract.tcl", "extract_{corner}.log"], metavar=("SCRIPT", "LOG"),
                    help="script of each corner's extraction and its log, with {corner} for the corner")
parser.add_argument("--rules", help="one rules file for every corner, whose capacitance --capacitance scales")
parser.add_argument("--capacitance", nargs="*", default=[], metavar="CORNER=FACTOR")
options = parser.parse_args()

out = shown(options.out)
work = out / "work"
manifest = out / "MANIFEST"
manifest.unlink(missing_ok=True)

# List every file with its source, the script and log of its run, and its inputs
layout_inputs = options.layout_inputs
entries = []
for name, build, finish in options.level:
    build = shown(build)
    views = build / "views"
    finish, _, final_log = finish.partition(":")
    final_log = final_log or options.final_log
    gds_script, gds_log = options.gds or (finish, final_log)
    entries.append((f"{name}.gds", build / "6_final.gds", gds_script, build / gds_log, layout_inputs))
    entries.append((f"{name}.v", build / "6_final.v", finish, build / final_log, layout_inputs))
    entries.append((f"{name}.lef", views / f"{name}.lef", "flow/views.tcl", build / "views_slow.log", layout_inputs))
    for corner in options.corners:
        entries.append((f"{name}_{corner}.lib", views / f"{name}_{corner}.lib", "flow/views.tcl",
                        build / f"views_{corner}.log", layout_inputs))
    for corner in options.corners:
        entries.append((f"{name}_{corner}.spef", build / "spef" / f"{name}_{corner}.spef", options.extraction[0],
                        build / options.extraction[1].format(corner=corner), layout_inputs))
    for mode in options.modes:
        file = f"{name}_{mode}.sdc"
        entries.append((file, None, options.sdc_script, work / f"{file}.log", layout_inputs + [options.sdc_script]))

# Check that every view and every log is there
missing = []
for file, source, script, log, inputs in entries:
    for path in (source or out / file, log):
        if not path.is_file() or path.stat().st_size == 0:
            missing.append(path)
if missing:
    for path in missing:
        print(f"handoff: FAIL, missing or empty {path}")
    sys.exit(f"handoff: FAIL, {len(missing)} files missing, no manifest written")

# Check that each corner's Liberty view was characterized on that corner's extraction, the
# same file that the hand-off carries as the corner's SPEF
extractions = []
for name, build, finish in options.level:
    build = shown(build)
    for corner in options.corners:
        spef = build / "spef" / f"{name}_{corner}.spef"
        rules = Path(options.rules) if options.rules else build / "spef" / f"{name}_{corner}.rules"
        log = build / f"views_{corner}.log"
        read = [line.split(None, 2)[2].strip() for line in log.read_text().splitlines()
                if line.startswith("views: parasitics ")]
        if read != [str(spef.absolute())]:
            sys.exit(f"handoff: FAIL, {log} does not show that the {corner} view read {spef} alone: {read}")
        if not rules.is_file():
            sys.exit(f"handoff: FAIL, missing {rules}")
        extractions.append((f"{name} {corner}", str(spef), sha256(spef)[:16], str(rules), sha256(rules)[:16],
                            f"{name}_{corner}.lib, {name}_{corner}.spef, flat timing"))

# Remove what an earlier hand-off left that this one does not hold
expected = {entry[0] for entry in entries}
for path in sorted(out.iterdir()):
    if path.is_file() and path.name not in expected:
        print(f"handoff: removing stale {path}")
        path.unlink()

# Copy the flow's views
for file, source, script, log, inputs in entries:
    if source:
        shutil.copyfile(source, out / file)

# Write the manifest
rows = []
for file, source, script, log, inputs in entries:
    rows.append((file, sha256(out / file), f"{script}, {log}", commit_of(inputs)))
if options.rules:
    factors = dict(item.split("=", 1) for item in options.capacitance)
    scaled = ", ".join(f"{corner} at {factor}" for corner, factor in factors.items())
    extraction_text = f"""Each level's routed layout is extracted once by {options.extraction[0]}, on the rules named
below with the technology LEF's via resistances. That extraction is the typical corner's, and
the other corners scale every capacitance of it ({scaled}). Each file is the corner's
hand-off SPEF, the parasitics of its Liberty view (checked in each view's log) and those that
make flat-timing reads."""
else:
    extraction_text = f"""Each level's routed layout is extracted once for each corner by {options.extraction[0]}: slow on
the maximum RC, fast on the minimum, typical on the nominal. That one file is the corner's
hand-off SPEF, the parasitics of its Liberty view (checked in each view's log) and those that
make flat-timing reads."""
head = git("log", "-1", "--format=%h %s")
checkout = f"{head}, with local changes" if git("status", "--porcelain", "--untracked-files=no") else head
text = f"""Lanier-FEC hand-off
===================

Collected by make handoff in a checkout of commit {checkout}.
Commit is the last commit that changed the inputs of a file's run: the RTL, flow,
constraints, tools and design files, and the hand-off script for SDC.
Made by names the script and the log of that run.

{table(("File", "SHA-256", "Made by", "Commit"), rows)}

Parasitics
----------

{extraction_text}

{table(("Level and corner", "Extraction", "SHA-256 (first 16)", "Rules", "SHA-256 (first 16)", "Read by"), extractions)}
"""
manifest.write_text(text)
print(f"handoff: {len(rows)} files in {out}, manifest {manifest}")
