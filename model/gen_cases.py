#!/usr/bin/env python3
"""Writes the test cases in tests/cases from the model; --check regenerates and compares.

Every file that this writes is generated, config.txt and MANIFEST included. The hex
files carry no header line because the testbench reads them with $readmemh.
"""

import argparse
import cmath
import hashlib
import pathlib
import shutil
import sys
import tempfile
from dataclasses import dataclass, field

import cells
import ncs_model as model
from cells import Cell

REPO = pathlib.Path(__file__).resolve().parent.parent


def gain(amplitude, db, degrees):
    return amplitude * 10.0 ** (db / 20.0) * cmath.exp(1j * cmath.pi * degrees / 180.0)


@dataclass(frozen=True)
class Window:
    kind: str = "cells"
    cells: tuple = ()
    noise: float = 0.0
    seed: int = 0

    def samples(self):
        if self.kind == "cells":
            return cells.build_window(self.cells, self.noise, self.seed)
        if self.kind == "full_scale":
            return cells.full_scale_window(self.seed)
        if self.kind == "saturated":
            return cells.saturated_window(self.seed)
        if self.kind == "zero":
            return cells.zero_window()
        raise ValueError(f"unknown window kind {self.kind}")


@dataclass(frozen=True)
class Case:
    passes: int
    threshold: int
    windows: tuple = field(default_factory=tuple)


# cells are listed strongest first
CASES = {
    "basic": Case(1, 0, (
        Window(cells=(Cell(209, 2, 412, gain(700, 0, 35)),), noise=8, seed=101),
    )),

    "timings": Case(2, 0, tuple(
        Window(cells=(Cell(n1, n2, t, gain(650, 0, phase), filler=filler),
                      Cell(w1, w2, wt, gain(650, -8, phase + 100))),
               noise=20, seed=200 + index)
        for index, (t, n1, n2, phase, filler, wt, w1, w2) in enumerate((
            (0, 17, 0, 10, False, 854, 300, 1),
            (5, 123, 1, 80, True, 862, 55, 2),
            (17, 250, 2, 150, False, 902, 9, 0),
            (18, 335, 1, 220, True, 883, 180, 1),
            (333, 101, 2, 290, False, 815, 270, 0),
            (1023, 224, 2, 340, True, 151, 33, 1),
        ))
    )),

    "workload": Case(4, 0, (
        Window(cells=(Cell(12, 0, 130, gain(450, 0, 20), filler=True),
                      Cell(200, 1, 584, gain(450, -3, 75), filler=True),
                      Cell(77, 2, 904, gain(450, -6, 190), filler=True),
                      Cell(310, 0, 380, gain(450, -9, 260), filler=True),
                      Cell(150, 2, 40, gain(450, -12, 300), filler=True)),
               noise=40, seed=301),
        Window(cells=(Cell(64, 1, 777, gain(450, 0, 300), filler=True),
                      Cell(111, 2, 211, gain(450, -4, 45), sss_drop_db=3, filler=True),
                      Cell(29, 0, 485, gain(450, -7, 130), filler=True),
                      Cell(260, 1, 19, gain(450, -11, 215), filler=True)),
               noise=60, seed=302),
        Window(cells=(Cell(333, 2, 610, gain(400, 0, 95), filler=True),
                      Cell(1, 0, 611, gain(400, -5, 170), filler=True),
                      Cell(188, 1, 1000, gain(400, -8, 10), filler=True),
                      Cell(45, 2, 247, gain(400, -10, 250), filler=True),
                      Cell(279, 0, 3, gain(400, -14, 330), filler=True)),
               noise=30, seed=303),
    )),

    "extremes": Case(2, 0, (
        Window(kind="full_scale", seed=401),
        Window(kind="saturated", seed=402),
        Window(kind="zero"),
    )),

    "gain3db": Case(2, 0, (
        Window(cells=(Cell(41, 0, 250, gain(700, 0, 60), sss_drop_db=3),
                      Cell(300, 2, 250, gain(700, -20, 200))),
               noise=5, seed=501),
        Window(cells=(Cell(190, 1, 777, gain(700, 0, 300), sss_drop_db=3),
                      Cell(7, 0, 777, gain(700, -20, 120))),
               noise=5, seed=502),
    )),

    # Cells from 22 to 90 LSB rms, where the primary search still finds them with a
    # wide margin, and a neighbor 14 dB below a cell of 450 LSB rms.
    "weak": Case(2, 0, (
        Window(cells=(Cell(150, 0, 321, gain(8, 0, 30)),
                      Cell(61, 2, 700, gain(8, -6, 120))),
               noise=3, seed=701),
        Window(cells=(Cell(222, 1, 96, gain(40, 0, 200)),
                      Cell(17, 2, 543, gain(40, -14, 75))),
               noise=2, seed=702),
        Window(cells=(Cell(301, 2, 1010, gain(2, 0, 310)),
                      Cell(98, 1, 18, gain(2, -3, 40))),
               noise=1, seed=703),
    )),

    "threshold": Case(4, 2_000_000, (
        Window(cells=(Cell(95, 1, 505, gain(600, 0, 45), filler=True),
                      Cell(240, 1, 148, gain(600, -4, 135), filler=True)),
               noise=30, seed=601),
        Window(cells=(Cell(166, 0, 320, gain(600, -20, 225)),),
               noise=30, seed=602),
    )),
}


def render_case(case):
    """File name to text for one case, windows run back to back after one reset."""
    files = {"config.txt": f"passes {case.passes}\nthreshold {case.threshold}\n"
                           f"windows {len(case.windows)}\n"}
    searcher = model.Searcher(case.passes, case.threshold)
    for k, window in enumerate(case.windows):
        samples = window.samples()
        results = searcher.window(samples)
        files[f"window{k}.hex"] = model.hex_lines(samples)
        files[f"result{k}.hex"] = "".join(model.result_line(p) + "\n" for p in results)
        for index, content in enumerate(searcher.sets):
            if content is not None:
                files[f"set{index}_{k}.hex"] = model.hex_lines(content)
    return files


def render_all():
    files = {}
    for name, case in CASES.items():
        for file_name, text in render_case(case).items():
            files[f"{name}/{file_name}"] = text
    manifest = ["# Generated by model/gen_cases.py. Do not edit. sha256 of every case file.\n"]
    for path in sorted(files):
        digest = hashlib.sha256(files[path].encode()).hexdigest()
        manifest.append(f"{digest}  {path}\n")
    files["MANIFEST"] = "".join(manifest)
    return files


def write(files, root):
    for name in CASES:
        shutil.rmtree(root / name, ignore_errors=True)
    for path, text in files.items():
        target = root / path
        target.parent.mkdir(parents=True, exist_ok=True)
        target.write_text(text)


def tree(root):
    """Every file below root except the hand-written README."""
    return {str(p.relative_to(root)): p.read_bytes()
            for p in sorted(root.rglob("*")) if p.is_file() and p.name != "README.rst"}


def check(root):
    with tempfile.TemporaryDirectory() as scratch:
        fresh = pathlib.Path(scratch)
        write(render_all(), fresh)
        expected = tree(fresh)
    actual = tree(root)
    problems = []
    for path in sorted(set(expected) | set(actual)):
        if path not in actual:
            problems.append(f"missing: {path}")
        elif path not in expected:
            problems.append(f"not generated: {path}")
        elif actual[path] != expected[path]:
            problems.append(f"differs: {path}")
    for line in problems:
        print(line, file=sys.stderr)
    if problems:
        print(f"{root}: {len(problems)} file(s) differ from model/gen_cases.py", file=sys.stderr)
        return 1
    print(f"{root}: {len(expected)} files match model/gen_cases.py")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--cases", type=pathlib.Path, default=REPO / "tests" / "cases",
                        help="case folder (default tests/cases)")
    parser.add_argument("--check", action="store_true",
                        help="regenerate into a temporary folder and compare")
    args = parser.parse_args()
    if args.check:
        return check(args.cases)
    write(render_all(), args.cases)
    return 0


if __name__ == "__main__":
    sys.exit(main())
