#!/usr/bin/env python3
"""Apply a metal-only ECO to the routed top: a patched copy of the project, its
synthesis, the spare-cell edit on the base's database, the routing of the
changed nets alone, and the views of the result. Each step runs only when the
hash of its inputs changed."""

import argparse
import hashlib
import os
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(os.path.abspath(__file__)).parents[1]
LEVEL = "manama_eq"
CORNERS = ["SS", "TT", "FF"]
MODES = ["func_25g", "func_12g5", "shift"]
THREADS = os.environ.get("FLOW_THREADS", "8")

# rounds of routing and checking, and the margin in nm of a spot closed to
# the new wiring around a marker
ROUNDS = 6
BLOCK_MARGIN = 60


def read_markers(path):
    """The router's markers: the nets, the layer and the box in um of each."""
    markers = []
    text = path.read_text()
    pattern = re.compile(r"violation type: (.*)\n\s*srcs: (.*)\n\s*bbox = \((\S+), (\S+)\) - \((\S+), (\S+)\) on Layer (\S+)")
    for match in pattern.finditer(text):
        nets = [source[4:].replace("\\", "") for source in match.group(2).split() if source.startswith("net:")]
        nets = [name.replace("/", "\\/").replace("[", "\\[").replace("]", "\\]") for name in nets]
        box = [float(match.group(index)) for index in range(3, 7)]
        markers.append((nets, match.group(7), box))
    if text.strip() and not markers:
        sys.exit(f"{path}: no marker read from a report that is not empty")
    return markers


def digest(*parts):
    value = hashlib.sha256()
    for part in parts:
        if isinstance(part, Path):
            part = part.read_bytes() if part.exists() else f"missing:{part}".encode()
        value.update(part if isinstance(part, bytes) else str(part).encode())
        value.update(b"\0")
    return value.hexdigest()


class Eco:
    def __init__(self, name):
        self.name = name
        self.source = ROOT / "eco" / name
        self.copy = ROOT / "build" / "eco" / name
        self.build = self.copy / "build" / LEVEL
        self.base = ROOT / "build" / LEVEL
        self.slice = ROOT / "build" / "eq_slice"
        self.times = {}

    def tracked(self):
        result = subprocess.run(["git", "ls-files", "-z"], cwd=ROOT, capture_output=True, check=True)
        return [name for name in result.stdout.decode().split("\0") if name]

    def make_copy(self):
        # the project as committed with the patch applied. build/ of the copy
        # keeps its own results and links to the base's levels
        files = self.tracked()
        key = digest(*[f"{name}:{digest(ROOT / name)}" for name in files])
        stamp = self.copy / "build" / "stamps" / "copy.key"
        if stamp.exists() and stamp.read_text() == key:
            print(f"[{self.name}] copy: up to date")
            return
        for entry in self.copy.iterdir() if self.copy.exists() else []:
            if entry.name != "build":
                shutil.rmtree(entry) if entry.is_dir() and not entry.is_symlink() else entry.unlink()
        for name in files:
            target = self.copy / name
            target.parent.mkdir(parents=True, exist_ok=True)
            shutil.copy2(ROOT / name, target, follow_symlinks=False)
        patch = self.source / "change.patch"
        subprocess.run(["patch", "-p1", "--forward", "--no-backup-if-mismatch", "-i", str(patch)],
                       cwd=self.copy, check=True)
        # the slice's sign-off is run again in the copy, since the levels
        # check holds it to the RTL that it was run on, which the patch changes
        links = {self.copy / "build" / "eq_slice": "../../../eq_slice",
                 self.copy / "build" / "base": "../../.."}
        stale = self.copy / "build" / "signoff" / "eq_slice"
        if stale.is_symlink():
            stale.unlink()
        for link, target in links.items():
            link.parent.mkdir(parents=True, exist_ok=True)
            if link.is_symlink() or link.exists():
                link.unlink()
            link.symlink_to(target)
        stamp.parent.mkdir(parents=True, exist_ok=True)
        stamp.write_text(key)
        print(f"[{self.name}] copy: {len(files)} files, patched")

    def env(self, **extra):
        env = dict(os.environ)
        env.update({"FLOW_LEVEL": LEVEL, "FLOW_DIR": str(self.copy / "flow" / LEVEL),
                    "FLOW_LIB": str(self.copy / "flow" / "lib"), "FLOW_ROOT": str(self.copy),
                    "FLOW_BUILD": str(self.build), "FLOW_THREADS": THREADS,
                    "FLOW_SDC": str(self.copy / "constraints" / LEVEL / "func_25g.sdc"),
                    "FLOW_BLOCK_LEF_eq_slice": str(self.slice / "abstract" / "eq_slice.lef"),
                    "FLOW_BLOCK_LIB_eq_slice": str(self.slice / "abstract" / "eq_slice_ss.lib"),
                    "ECO_DIR": str(self.copy / "eco" / self.name), "QT_QPA_PLATFORM": "offscreen"})
        env.update(extra)
        return env

    def step(self, name, inputs, commands, outputs):
        key = digest(*inputs)
        stamp = self.build / "stamps" / f"eco_{name}.key"
        if stamp.exists() and stamp.read_text() == key and all(path.exists() for path in outputs):
            print(f"[{self.name}] {name}: up to date")
            return
        stamp.unlink(missing_ok=True)
        (self.build / "logs").mkdir(parents=True, exist_ok=True)
        start = time.time()
        if callable(commands):
            commands(name)
        else:
            for index, (command, env) in enumerate(commands):
                self.call(command, env, f"{name}{'_' + str(index) if len(commands) > 1 else ''}")
        missing = [str(path) for path in outputs if not path.exists()]
        if missing:
            sys.exit(f"[{self.name}] {name} left no {', '.join(missing)}")
        stamp.write_text(key)
        self.times[name] = time.time() - start
        print(f"[{self.name}] {name}: done in {self.times[name]:.0f} s", flush=True)

    def call(self, command, env, label):
        log = self.build / "logs" / f"eco_{label}.log"
        print(f"[{self.name}] {label}: {' '.join(command[-2:])} (log {log.relative_to(ROOT)})", flush=True)
        with open(log, "w") as handle:
            result = subprocess.run(command, cwd=self.copy, env=env, stdout=handle, stderr=subprocess.STDOUT)
        if result.returncode != 0:
            sys.exit(f"[{self.name}] {label} failed, see {log}")

    def route_rounds(self, name):
        # the routed top is checked as the sign-off checks it, and each marker
        # on a changed net is closed to the new wiring in the next round, which
        # also takes another seed
        eco = self.copy / "eco"
        blocks = self.build / "eco_blocks.txt"
        blocks.write_text("")
        changed = {line.strip() for line in (self.build / "eco_nets.txt").read_text().split()}
        for round_ in range(1, ROUNDS + 1):
            self.call(*self.openroad(eco / "metal_route.tcl", ECO_SEED=str(round_)), f"{name}_{round_}")
            self.call([sys.executable, str(eco / "wires.py"), str(self.build / "eco_route.def"),
                       str(self.build / "eco_nets.txt"), str(self.build / "eco_wires.tcl")], self.env(),
                      f"{name}_{round_}_wires")
            self.call(*self.openroad(eco / "metal_final.tcl"), f"{name}_{round_}_final")
            self.call(*self.openroad(eco / "metal_check.tcl"), f"{name}_{round_}_check")
            markers = [m for m in read_markers(self.build / "eco_check.rpt") if changed & set(m[0])]
            print(f"[{self.name}] {name} round {round_}: {len(markers)} markers on the changed nets", flush=True)
            if not markers:
                return
            with open(blocks, "a") as handle:
                for nets, layer, box in markers:
                    x0, y0, x1, y1 = (round(value * 1000) for value in box)
                    grow = BLOCK_MARGIN
                    handle.write(f"{layer} {x0 - grow} {y0 - grow} {x1 + grow} {y1 + grow}\n")
        sys.exit(f"[{self.name}] {name}: markers on the changed nets are left after {ROUNDS} rounds")

    def openroad(self, script, **extra):
        return (["openroad", "-no_init", "-no_splash", "-exit", "-threads", THREADS, str(script)],
                self.env(**extra))

    def run(self):
        self.make_copy()
        subprocess.run([sys.executable, "flow/lib/flow.py", LEVEL, "synth"], cwd=self.copy, check=True)

        eco = self.copy / "eco"
        flow = [self.copy / "flow" / "lib" / name for name in ("common.tcl", "platform.tcl")] + \
            [self.copy / "flow" / LEVEL / name for name in ("setup.tcl", "clock.tcl", "eco.tcl")]
        settings = [eco / self.name / "setup.tcl", eco / self.name / "mapping.tsv"] + flow
        base = self.base / "final.odb"

        self.step("patch", [base, eco / "metal_patch.tcl", *settings],
                  [self.openroad(eco / "metal_patch.tcl", FLOW_INPUT=str(base),
                                 ECO_MAPPING=str(eco / self.name / "mapping.tsv"))],
                  [self.build / "eco_patch.odb", self.build / "eco_patch.def", self.build / "eco_nets.txt"])
        self.step("route", [self.build / "eco_patch.odb", self.build / "eco_nets.txt", eco / "metal_route.tcl", eco / "wires.py",
                            eco / "metal_final.tcl", eco / "metal_check.tcl", *settings,
                            self.slice / "abstract" / "eq_slice.lef"],
                  self.route_rounds,
                  [self.build / name for name in ("final.odb", "final.def", "final.v", "final.spef")])

        # the views of the changed top, with the flow's own scripts
        lib = self.copy / "flow" / "lib"
        marker = self.build / "reports" / "eco_view.done"
        (self.build / "reports").mkdir(parents=True, exist_ok=True)
        shutil.copy2(self.base / "reports" / "scan_chains.txt", self.build / "reports" / "scan_chains.txt")
        self.step("gds", [self.build / "final.def", lib / "gds.sh", self.slice / "final.gds"],
                  [(["bash", str(lib / "gds.sh")], self.env(FLOW_OUTPUT=str(marker)))],
                  [self.build / "final.gds"])
        views = self.build / "abstract"
        self.step("abstract", [self.build / "final.odb", self.build / "final.spef", lib / "abstract.tcl",
                               *flow, *[self.slice / "abstract" / f"eq_slice_{c.lower()}.lib" for c in CORNERS],
                               *(self.copy / "constraints" / LEVEL).glob("*.sdc")],
                  [self.openroad(lib / "abstract.tcl", FLOW_INPUT=str(self.build / "final.odb"),
                                 FLOW_CORNER=corner, FLOW_OUTPUT=str(marker)) for corner in CORNERS],
                  [views / f"{LEVEL}.lef"] + [views / f"{LEVEL}_{c.lower()}.lib" for c in CORNERS])
        self.step("handoff", [self.build / "final.odb", self.build / "final.spef", lib / "handoff.tcl",
                              *flow, *(self.copy / "constraints" / LEVEL).glob("*.sdc")],
                  [self.openroad(lib / "handoff.tcl", FLOW_INPUT=str(self.build / "final.odb"),
                                 FLOW_CORNER=mode, FLOW_OUTPUT=str(marker)) for mode in MODES],
                  [self.build / "handoff" / f"{LEVEL}_{mode}.sdc" for mode in MODES])
        if self.times:
            print(f"[{self.name}] steps run: " + ", ".join(f"{k} {v:.0f} s" for k, v in self.times.items()))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("name", help="folder of the change under eco/")
    parser.add_argument("--copy-only", action="store_true", help="make the patched copy and stop")
    args = parser.parse_args()
    if not (ROOT / "eco" / args.name / "change.patch").exists():
        sys.exit(f"no eco/{args.name}/change.patch")
    eco = Eco(args.name)
    if args.copy_only:
        eco.make_copy()
    else:
        eco.run()


if __name__ == "__main__":
    main()
