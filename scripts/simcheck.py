# ----------------------------------------------------------------------------
# simcheck.py - common parts of the simulation checks
# ----------------------------------------------------------------------------

import argparse
import filecmp
import re
import shlex
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "sim_cases"
GENERATOR = ROOT / "model" / "gen_sim_cases.py"


def arguments(description):
    """Options that every check takes: the simulator templates and the kit's models."""
    parser = argparse.ArgumentParser(description=description)
    parser.add_argument("--sim-command", required=True,
                        help="command template with {files}, {top}, {seed} and {options}")
    parser.add_argument("--sim-define", required=True, help="template of one define, with {name}")
    parser.add_argument("--sim-library", required=True, help="template of one library file, with {file}")
    parser.add_argument("--sim-untimed", default="", help="options that leave out the models' timing")
    parser.add_argument("--cell-models", nargs="+", required=True, type=Path, help="standard-cell models")
    parser.add_argument("--sram-models", nargs="+", required=True, type=Path, help="SRAM models")
    parser.add_argument("--model-define", action="append", default=[], help="define that the kit's models need")
    parser.add_argument("--work", type=Path, required=True, help="scratch folder of the check")
    parser.add_argument("--cases-root", type=Path, default=ROOT,
                        help="source tree whose tests/sim_cases and model/gen_sim_cases.py give the cases")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--bad", action="store_true", help="run on the check's bad input")
    return parser


def fail_early(name, message):
    print(f"{name}: FAIL {message}")
    sys.exit(1)


def fresh_cases(name, work, cases, root=ROOT):
    """The committed cases must be what the generator writes now."""
    out = work / "cases"
    out.mkdir(parents=True, exist_ok=True)
    root = Path(root).resolve()
    result = subprocess.run([sys.executable, str(root / GENERATOR.relative_to(ROOT)), "--output", str(out)] + cases,
                            capture_output=True, text=True)
    if result.returncode != 0:
        fail_early(name, f"case generator failed: {result.stderr.strip().splitlines()[-1:]}")
    folder = root / CASES.relative_to(ROOT)
    for case in cases:
        for suffix in (".in.hex", ".out.hex"):
            committed = folder / f"{case}{suffix}"
            if not committed.exists() or not filecmp.cmp(committed, out / f"{case}{suffix}", shallow=False):
                shown = committed.relative_to(ROOT) if committed.is_relative_to(ROOT) else committed
                fail_early(name, f"{shown} differs from the generator's output "
                                 f"(python3 model/gen_sim_cases.py in {root})")
    return [folder / f"{case}{suffix}" for case in cases for suffix in (".in.hex", ".out.hex")]


def write_file_list(options, path, sources):
    """Sources first, then the kit's models as libraries, so that only used cells are built."""
    lines = [str(source) for source in sources]
    for model in options.cell_models + options.sram_models:
        lines.append(options.sim_library.format(file=model))
    path.write_text("\n".join(lines) + "\n")
    return path


def simulate(options, file_list, top, log, defines=(), plusargs=()):
    """Run one simulation and return its exit status, seconds and log text."""
    option_words = [options.sim_define.format(name=name) for name in list(options.model_define) + list(defines)]
    option_words += shlex.split(options.sim_untimed)
    option_words += list(plusargs)
    command = options.sim_command.format(files=shlex.quote(str(file_list)), top=top, seed=options.seed,
                                         options=" ".join(shlex.quote(word) for word in option_words))
    start = time.monotonic()
    with open(log, "w") as handle:
        handle.write(f"# {command}\n")
        handle.flush()
        result = subprocess.run(shlex.split(command), stdout=handle, stderr=subprocess.STDOUT, cwd=ROOT)
    seconds = time.monotonic() - start
    return result.returncode, seconds, Path(log).read_text()


def write_patch(original, copy, patch):
    """The difference of a bad copy from its original, kept beside the copy."""
    result = subprocess.run(["diff", "-u", str(original), str(copy)], capture_output=True, text=True)
    Path(patch).write_text(result.stdout)
    return patch


def bench_lines(text, prefix):
    return [line for line in text.splitlines() if line.startswith(prefix)]


def figures(text, prefix):
    """Name-value pairs of every line that starts with the prefix."""
    values = {}
    for line in bench_lines(text, prefix):
        words = line[len(prefix):].split()
        for key, value in zip(words[0::2], words[1::2]):
            if re.fullmatch(r"-?\d+", value):
                values[key] = int(value)
    return values


def verdict(name, passed, summary, details=()):
    for line in details:
        print(f"  {line}")
    print(f"{name}: {'PASS' if passed else 'FAIL'} {summary}")
    return 0 if passed else 1
