#!/usr/bin/env python3
"""Run the stages of one level, each only when the hash of its inputs changed."""

import argparse
import hashlib
import os
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(os.path.abspath(__file__)).parents[2]
LIB = ROOT / "flow" / "lib"

# stages that write a database, in flow order
CHAIN = ["synth", "scan", "floorplan", "pins", "macros", "taps", "pdn",
         "global_place", "resize", "detail_place", "scan_chains", "clock", "clock_hold", "groute",
         "groute_hold", "route", "eco", "final"]

# the files of a level's settings, read in this order by the flow and by every
# stage after synthesis. the level's clock.tcl and eco.tcl are settings, not
# stage scripts
SETTINGS = ["setup.tcl", "clock.tcl", "eco.tcl"]

# stages that read the last database of the chain and write reports or views
SIDE = ["report", "abstract", "check", "gds", "handoff"]

# stages that read the constraints
TIMED = {"global_place", "resize", "detail_place", "clock", "clock_hold", "groute", "groute_hold",
         "route", "eco", "report", "abstract", "check", "handoff"}

# the modes' constraints that the flow's stages leave to the hand-off views,
# the eco's hold check and the sign-off, and the stages that read them
OTHER_MODES = {"func_12g5.sdc", "shift.sdc"}
ALL_MODES = {"handoff", "eco"}

# warnings that fail a stage, because they hide a wrong setup
FAIL_PATTERNS = [
    re.compile(r"\[ERROR [A-Z]+-\d+\]"),
    re.compile(r"\[WARNING STA-\d+\].*\bnot found\b"),
    re.compile(r"\[WARNING (?:STA|ORD|ODB)-\d+\].*\b(?:unknown|no match|matches nothing)\b", re.I),
]

# the kit's fast views of a few cells split arcs that the slow views keep
# whole, which the timer reports once for each arc when both are loaded
KIT_PATTERNS = [
    re.compile(r"\[WARNING STA-1111\] cell asap7sc7p5t_\w+_FF_nldm_\w+/\w+ \w+ -> \w+ timing group \w+ not found in cell asap7sc7p5t_\w+_SS_nldm_\w+/"),
]

THREADS = os.environ.get("FLOW_THREADS", "8")


def sha(*parts):
    digest = hashlib.sha256()
    for part in parts:
        digest.update(part if isinstance(part, bytes) else str(part).encode())
        digest.update(b"\0")
    return digest.hexdigest()


def file_hash(path):
    path = Path(path)
    if not path.exists():
        return "missing:" + str(path)
    return sha(path.read_bytes())


def tool_version(tool, cache={}):
    if tool not in cache:
        arg = "-version" if tool == "openroad" else "-V"
        result = subprocess.run([tool, arg], capture_output=True, text=True)
        cache[tool] = result.stdout.strip()
    return cache[tool]


class Level:
    def __init__(self, name, flow_dir, build_dir, rtl_dir, env, after=None):
        self.name = name
        self.after = after
        self.flow_dir = flow_dir
        self.build = build_dir
        self.rtl_dir = rtl_dir
        self.env = env
        self.setup = self.read_setup()
        self.stages = self.setup["stages"].split()
        self.keys = {}

    def read_setup(self):
        # evaluate the setup in tclsh, as the tools will, and list every variable
        script = (
            "set before [info vars]\n"
            + "".join(f"source {{{self.flow_dir / name}}}\n" for name in SETTINGS) +
            "foreach name [lsort [info vars]] {\n"
            "  if {$name in $before || $name eq \"before\" || [array exists $name]} continue\n"
            "  puts \"$name\\t[string map {\\n \\\\n} [set $name]]\"\n"
            "}\n"
            "foreach file $synth_sources { puts \"source_file\\t$file\" }\n"
        )
        result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True,
                                cwd=ROOT, env=self.env)
        if result.returncode != 0:
            sys.exit(f"{self.name}: the settings fail in tclsh:\n{result.stderr}")
        setup = {"source_file": []}
        for line in result.stdout.splitlines():
            name, _, value = line.partition("\t")
            if name == "source_file":
                setup["source_file"].append(value)
            else:
                setup[name] = value
        return setup

    def script(self, stage):
        for suffix in (".tcl", ".sh"):
            own = self.flow_dir / f"{stage}{suffix}"
            if own.exists() and own.name not in SETTINGS:
                return own
        # the hold stages after the tree and after the global route share one script
        if stage.endswith("_hold"):
            return LIB / "hold.tcl"
        shell = LIB / f"{stage}.sh"
        return shell if shell.exists() else LIB / f"{stage}.tcl"

    def output(self, stage):
        if stage == "synth":
            return self.build / "synth.v"
        if stage in CHAIN:
            return self.build / f"{stage}.odb"
        return self.build / "reports" / f"{stage}_{self.upstream(stage)}.done"

    def upstream(self, stage):
        chain = [s for s in self.stages if s in CHAIN]
        if stage in SIDE:
            return self.after or chain[-1]
        index = chain.index(stage)
        return chain[index - 1] if index else None

    def sdc(self, mode="func_25g"):
        path = ROOT / "constraints" / self.name / f"{mode}.sdc"
        if path.exists():
            return path
        return self.build / "scratch" / f"{mode}.sdc"

    def modes(self, stage):
        return self.setup.get(f"{stage}_modes", "").split()

    def texts(self, stage):
        scripts = [self.script(stage), LIB / "platform.tcl"]
        if stage != "synth":
            scripts.append(LIB / "common.tcl")
        # python scripts that the stage runs
        own = scripts[0].read_text() if scripts[0].exists() else ""
        scripts += [LIB / name for name in sorted(set(re.findall(r"FLOW_LIB\)/(\w+\.py)", own)))]
        # tcl files that the stage sources besides the common ones
        scripts += [LIB / name for name in sorted(set(re.findall(r"FLOW_LIB\)/(\w+\.tcl)", own)))
                    if LIB / name not in scripts]
        return [(str(path.relative_to(ROOT)) if path.is_relative_to(ROOT) else str(path),
                 path.read_text() if path.exists() else "missing") for path in scripts]

    def key(self, stage, runner):
        if stage in self.keys:
            return self.keys[stage]
        parts = [stage, tool_version("yosys" if stage == "synth" else "openroad"),
                 os.environ.get("FLOW_HOME", "")]
        texts = self.texts(stage)
        parts += [f"{name}:{sha(text)}" for name, text in texts]
        used = set()
        for _, text in texts:
            used.update(re.findall(r"\$(?:::)?\{?(\w+)", text))
            used.update(re.findall(r"setup_value (\w+)", text))
        parts += [f"{name}={self.setup[name]}" for name in sorted(used) if name in self.setup]
        if self.modes(stage):
            parts.append(f"modes={' '.join(self.modes(stage))}")
        if stage == "synth":
            for source in self.setup["source_file"]:
                parts.append(f"{source}:{file_hash(self.source_path(source))}")
        if stage in TIMED:
            sdc = self.sdc()
            if sdc.is_relative_to(ROOT / "constraints"):
                # the level's own constraints. only the hand-off views and
                # the eco read the modes other than the main one
                for path in sorted((ROOT / "constraints" / self.name).rglob("*")):
                    if path.is_file() and (stage in ALL_MODES or self.modes(stage)
                                           or path.name not in OTHER_MODES):
                        parts.append(f"{path.relative_to(ROOT)}:{file_hash(path)}")
            else:
                parts.append(f"{sdc}:{file_hash(sdc)}")
            parts.append(f"signoff sdc:{file_hash('/opt/signoff/sdc.tcl')}")
        # stages ahead of the clock tree read a block's layout view alone, so
        # that a block's timing views, which change with its clock tree and
        # routing, restart the top from its clock tree
        for block in self.setup.get("blocks", "").split():
            if stage != "synth":
                views = runner.block_views(block)
                if stage in CHAIN and CHAIN.index(stage) < CHAIN.index("clock"):
                    views = views[:1]
                for view in views:
                    parts.append(f"{view.name}:{file_hash(view)}")
        parent = self.upstream(stage)
        if parent:
            parts.append(f"upstream:{self.key(parent, runner)}")
        self.keys[stage] = sha(*parts)
        return self.keys[stage]

    def source_path(self, source):
        if self.rtl_dir and source.startswith("rtl/"):
            return self.rtl_dir / source[len("rtl/"):]
        return ROOT / source

    def stamp(self, stage):
        return self.build / "stamps" / f"{self.output(stage).name}.key"

    def up_to_date(self, stage, runner):
        stamp = self.stamp(stage)
        return (stamp.exists() and self.output(stage).exists()
                and stamp.read_text().strip() == self.key(stage, runner))


class Runner:
    def __init__(self, args):
        self.args = args
        self.levels = {}

    def level(self, name):
        if name not in self.levels:
            env = dict(os.environ)
            build = ROOT / self.args.build if self.args.build and name == self.args.level \
                else ROOT / "build" / name
            flow_dir = ROOT / self.args.flow_dir if self.args.flow_dir and name == self.args.level \
                else ROOT / "flow" / name
            rtl_dir = None
            if self.args.taps and name == self.args.level:
                rtl_dir = build / "rtl"
                self.copy_rtl(rtl_dir, self.args.taps)
            env.update({"FLOW_LEVEL": name, "FLOW_DIR": str(flow_dir), "FLOW_BUILD": str(build),
                        "FLOW_LIB": str(LIB), "FLOW_ROOT": str(ROOT), "FLOW_THREADS": THREADS,
                        "QT_QPA_PLATFORM": "offscreen"})
            if rtl_dir:
                env["FLOW_RTL_DIR"] = str(rtl_dir)
            after = self.args.after if name == self.args.level else self.args.block_after
            self.levels[name] = Level(name, flow_dir, build, rtl_dir, env, after)
        return self.levels[name]

    def copy_rtl(self, rtl_dir, taps):
        # a private copy of the rtl with another sizing, so the checkout is never edited
        if rtl_dir.exists():
            shutil.rmtree(rtl_dir)
        shutil.copytree(ROOT / "rtl", rtl_dir)
        package = rtl_dir / "eq_pkg.sv"
        text, count = re.subn(r"(parameter int LINEAR_TAPS = )\d+;", rf"\g<1>{taps};",
                              package.read_text())
        if count != 1:
            sys.exit("eq_pkg.sv: LINEAR_TAPS not found")
        package.write_text(text)

    def block_views(self, block):
        # the layout view first: the stages ahead of the clock tree read it alone
        folder = self.level(block).build / "abstract"
        return [folder / f"{block}.lef"] + [folder / f"{block}_{corner}{suffix}"
                                             for corner in ("ss", "tt", "ff")
                                             for suffix in (".lib", "_latency.txt")]

    def run(self, level, stage, force=False):
        if stage not in level.stages:
            sys.exit(f"{level.name}: no stage {stage} (stages: {' '.join(level.stages)})")
        for block in level.setup.get("blocks", "").split():
            if stage != "synth" and not self.args.blocks_as_built:
                self.run(self.level(block), "abstract")
        parent = level.upstream(stage)
        if parent:
            self.run(level, parent)
        key = level.key(stage, self)
        if not force and level.up_to_date(stage, self):
            print(f"[{level.name}] {stage}: up to date")
            return
        self.execute(level, stage, key)

    def execute(self, level, stage, key):
        for folder in ("logs", "reports", "stamps", "scratch"):
            (level.build / folder).mkdir(parents=True, exist_ok=True)
        output = level.output(stage)
        partial = output.with_name(output.name + ".partial")
        level.stamp(stage).unlink(missing_ok=True)
        env = dict(level.env)
        env.update({"FLOW_STAGE": stage, "FLOW_OUTPUT": str(partial), "FLOW_SDC": str(level.sdc())})
        parent = level.upstream(stage)
        if parent:
            env["FLOW_INPUT"] = str(level.output(parent))
        for block in level.setup.get("blocks", "").split():
            lef, lib = self.block_views(block)[:2]
            env[f"FLOW_BLOCK_LEF_{block}"] = str(lef)
            env[f"FLOW_BLOCK_LIB_{block}"] = str(lib)
        script = level.script(stage)
        # a stage's own thread count, so that a run repeats exactly
        threads = level.setup.get(f"{stage}_threads", THREADS)
        env["FLOW_THREADS"] = threads
        if stage == "synth":
            command = ["yosys", "-c", str(script)]
        elif script.suffix == ".sh":
            command = ["bash", str(script)]
        else:
            command = ["openroad", "-no_init", "-no_splash", "-exit", "-threads", threads, str(script)]

        # a stage with corners runs once for each, each corner in a session of its own.
        # a stage with modes runs once for each mode in turn, each session on the
        # database of the one before, with that mode's constraints
        corners = level.setup.get(f"{stage}_corners", "").split() or [""]
        modes = level.modes(stage)
        sessions = [("corner", corner) for corner in corners] if not modes else \
            [("mode", f"{index}_{mode}") for index, mode in enumerate(modes)]
        for kind, name in sessions:
            suffix = f"_{name}" if name else ""
            if kind == "corner":
                env["FLOW_CORNER"] = name
            else:
                mode = name.split("_", 1)[1]
                env["FLOW_MODE"] = mode
                env["FLOW_SDC"] = str(level.sdc(mode))
                if partial.exists():
                    previous = output.with_name(output.name + ".previous")
                    partial.replace(previous)
                    env["FLOW_INPUT"] = str(previous)
            partial.unlink(missing_ok=True)
            log = level.build / "logs" / f"{stage}{suffix}.log"
            print(f"[{level.name}] {stage}{suffix}: running {os.path.relpath(script, ROOT)} "
                  f"(log {os.path.relpath(log, ROOT)})", flush=True)
            start = time.time()
            with open(log, "w") as handle:
                process = subprocess.run(command, cwd=ROOT, env=env, stdout=handle,
                                         stderr=subprocess.STDOUT, stdin=subprocess.DEVNULL)
            elapsed = time.time() - start
            text = log.read_text(errors="replace")
            problems = [line for line in text.splitlines()
                        if any(pattern.search(line) for pattern in FAIL_PATTERNS)
                        and not any(pattern.search(line) for pattern in KIT_PATTERNS)]
            if process.returncode != 0 or problems or not partial.exists():
                print("\n".join(text.splitlines()[-25:]))
                for line in problems[:20]:
                    print(f"[{level.name}] {stage}{suffix}: {line}")
                sys.exit(f"[{level.name}] {stage}{suffix}: failed after {elapsed:.0f} s "
                         f"(exit {process.returncode}, {len(problems)} failing messages)")
        partial.replace(output)
        level.stamp(stage).write_text(key + "\n")
        print(f"[{level.name}] {stage}: done in {elapsed:.0f} s", flush=True)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level")
    parser.add_argument("stages", nargs="+")
    parser.add_argument("--force", action="store_true", help="rerun the named stages")
    parser.add_argument("--taps", type=int, help="synthesize a copy of the rtl at this LINEAR_TAPS")
    parser.add_argument("--build", help="build folder of the level")
    parser.add_argument("--flow-dir", help="folder of the level's setup and scripts")
    parser.add_argument("--after", help="stage whose database a report or check reads")
    parser.add_argument("--restamp", action="store_true",
                        help="take the named stages' present outputs as made from the present inputs, "
                             "after an edit that cannot change them")
    parser.add_argument("--blocks-as-built", action="store_true",
                        help="take the blocks' views as they stand, while a block's own run goes on")
    parser.add_argument("--block-after", help="stage whose database the blocks' views are written from")
    args = parser.parse_args()
    runner = Runner(args)
    level = runner.level(args.level)
    for stage in args.stages:
        if args.restamp:
            if not level.output(stage).exists():
                sys.exit(f"{level.name}: {stage} has no output to restamp")
            level.stamp(stage).write_text(level.key(stage, runner) + "\n")
            print(f"[{level.name}] {stage}: restamped")
            continue
        runner.run(level, stage, force=args.force)


if __name__ == "__main__":
    main()
