#!/usr/bin/env python3
"""Plant bugs in copies of the design and check that the test flow catches each one."""
import argparse
import csv
import random
import re
import shutil
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
TABLE = ROOT / "tests" / "mutants" / "draws.csv"
FIELDS = ["id", "file", "line", "operator", "original", "mutated"]

# CANDIDATE FILES
RTL_FILES = ["rtl/parse/row_parser.sv", "rtl/expr/expr_unit.sv", "rtl/lane/lane.sv", "rtl/lane/lane_alu.sv",
             "rtl/link/link_framer.sv"]
CONSTRAINT_FILES = ["constraints/chilkoot.lpf"]


# OPERATORS
def swap_token(old, new):
    pattern = re.compile(re.escape(old))

    def apply(text):
        return pattern.sub(new, text, count=1) if pattern.search(text) else None
    return apply


def invert_if(text):
    match = re.search(r"\bif\s*\(", text)
    if not match:
        return None
    depth, start = 0, match.end() - 1
    for position in range(start, len(text)):
        depth += {"(": 1, ")": -1}.get(text[position], 0)
        if depth == 0:
            return text[:start + 1] + "!(" + text[start + 1:position] + ")" + text[position:]
    return None


def constant_plus_one(text):
    for match in re.finditer(r"(?<![\w'.])(\d+)(?![\w'.])", text):
        if match.start() > 0 and text[match.start() - 1] in "[:":
            continue
        value = int(match.group(1))
        return text[:match.start()] + str(value + 1) + text[match.end():]
    return None


def halve_frequency(text):
    match = re.match(r'(\s*FREQUENCY\s+PORT\s+"[^"]+"\s+)([\d.]+)(\s+MHZ.*)', text, re.I)
    if not match:
        return None
    return f"{match.group(1)}{float(match.group(2)) / 2:g}{match.group(3)}"


def change_standard(text):
    for old, new in (("IO_TYPE=LVDS", "IO_TYPE=LVCMOS25"), ("IO_TYPE=LVCMOS33", "IO_TYPE=LVCMOS25"),
                     ("IO_TYPE=LVCMOS25", "IO_TYPE=LVCMOS33")):
        if old in text:
            return text.replace(old, new, 1)
    return None


def next_ball(text):
    match = re.match(r'(\s*LOCATE\s+COMP\s+"[^"]+"\s+SITE\s+")([A-Z]+)(\d+)(".*)', text)
    if not match:
        return None
    return f"{match.group(1)}{match.group(2)}{int(match.group(3)) + 1}{match.group(4)}"


RTL_OPERATORS = {
    "equal_to_not_equal": swap_token(" == ", " != "),
    "not_equal_to_equal": swap_token(" != ", " == "),
    "less_to_greater_equal": swap_token(" < ", " >= "),
    "plus_to_minus": swap_token(" + ", " - "),
    "and_to_or": swap_token(" && ", " || "),
    "bit_zero_to_one": swap_token("1'b0", "1'b1"),
    "bit_one_to_zero": swap_token("1'b1", "1'b0"),
    "invert_condition": invert_if,
    "constant_plus_one": constant_plus_one,
}
CONSTRAINT_OPERATORS = {
    "halve_frequency": halve_frequency,
    "change_standard": change_standard,
    "next_ball": next_ball,
}


def is_code(line, suffix):
    stripped = line.strip()
    if not stripped:
        return False
    if suffix == ".sv":
        return not stripped.startswith("//") and not stripped.startswith("`")
    return not stripped.startswith("#")


def candidates(files, operators):
    found = []
    for name in files:
        path = ROOT / name
        for number, line in enumerate(path.read_text().splitlines(), 1):
            if not is_code(line, path.suffix):
                continue
            code = line.split("//", 1)[0] if path.suffix == ".sv" else line.split("#", 1)[0]
            for operator, apply in operators.items():
                mutated = apply(code)
                if mutated is not None and mutated != code:
                    found.append((name, number, operator, line, mutated + line[len(code):]))
    return found


# DRAW
def draw(seed, rtl_count, constraint_count):
    rows = read_table()
    generator = random.Random(seed)
    taken = {(row["file"], row["line"], row["operator"]) for row in rows}
    for files, operators, count in ((RTL_FILES, RTL_OPERATORS, rtl_count),
                                    (CONSTRAINT_FILES, CONSTRAINT_OPERATORS, constraint_count)):
        pool = [entry for entry in candidates(files, operators)
                if (entry[0], str(entry[1]), entry[2]) not in taken]
        by_line = {}
        for entry in pool:
            by_line.setdefault((entry[0], entry[1]), []).append(entry)
        lines = sorted(by_line)
        for _ in range(count):
            if not lines:
                raise SystemExit("plant_bugs: no candidate line left to draw")
            key = lines.pop(generator.randrange(len(lines)))
            name, number, operator, original, mutated = generator.choice(by_line[key])
            rows.append({"id": f"M{len(rows) + 1}", "file": name, "line": str(number), "operator": operator,
                         "original": original.strip(), "mutated": mutated.strip()})
    TABLE.parent.mkdir(parents=True, exist_ok=True)
    with TABLE.open("w", newline="") as handle:
        writer = csv.DictWriter(handle, FIELDS)
        writer.writeheader()
        writer.writerows(rows)
    for row in rows:
        print(f"{row['id']} {row['file']}:{row['line']} {row['operator']}")


def read_table():
    if not TABLE.exists():
        return []
    with TABLE.open(newline="") as handle:
        return list(csv.DictReader(handle))


# RUN
def plant(row, folder):
    if folder.exists():
        shutil.rmtree(folder)
    files = subprocess.run(["git", "ls-files", "-z"], cwd=ROOT, capture_output=True, check=True).stdout
    for name in files.decode().split("\0"):
        if name and (ROOT / name).is_file():
            target = folder / name
            target.parent.mkdir(parents=True, exist_ok=True)
            shutil.copy2(ROOT / name, target)
    path = folder / row["file"]
    lines = path.read_text().splitlines(keepends=True)
    index = int(row["line"]) - 1
    if index >= len(lines) or lines[index].strip() != row["original"]:
        # The line moved: take the one copy of it, or of several the one nearest the recorded line.
        matches = sorted((abs(i - index), i) for i, line in enumerate(lines) if line.strip() == row["original"])
        if not matches or (len(matches) > 1 and matches[0][0] == matches[1][0]):
            return "line gone"
        index = matches[0][1]
    ending = "\n" if lines[index].endswith("\n") else ""
    indent = lines[index][:len(lines[index]) - len(lines[index].lstrip())]
    lines[index] = indent + row["mutated"] + ending
    path.write_text("".join(lines))
    return None


def check(row, work, timeout):
    folder = work / row["id"]
    problem = plant(row, folder)
    if problem:
        return row, "not planted", problem
    target = "mutant-check-constraints" if row["file"].endswith(".lpf") else "mutant-check-rtl"
    log = work / f"{row['id']}.log"
    try:
        with log.open("w") as handle:
            result = subprocess.run(["make", "-C", str(folder), target],
                                    stdout=handle, stderr=subprocess.STDOUT, timeout=timeout)
    except subprocess.TimeoutExpired:
        return row, "missed", f"check timed out after {timeout} s"
    if result.returncode == 0:
        return row, "missed", f"{target} passed on the planted bug"
    lines = [line for line in log.read_text().splitlines() if line.strip()]
    telling = [line for line in lines if re.search(r"passed|failed|FAIL|violation|%Error", line)]
    detail = (telling or lines or ["non-zero exit"])[-1]
    return row, "caught", detail.strip()


def run(jobs, timeout):
    rows = read_table()
    if len(rows) < 3:
        print("plant_bugs: the draw table holds fewer than three bugs")
        return 1
    work = ROOT / "build" / "mutants"
    work.mkdir(parents=True, exist_ok=True)
    failed = 0
    with ThreadPoolExecutor(jobs) as pool:
        for row, verdict, detail in pool.map(lambda row: check(row, work, timeout), rows):
            print(f"plant_bugs: {row['id']} {row['file']}:{row['line']} {row['operator']}: {verdict} ({detail})")
            failed += verdict != "caught"
    print(f"plant_bugs: {len(rows) - failed} caught, {failed} missed or not planted")
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    drawing = commands.add_parser("draw", help="draw new rows into the table")
    drawing.add_argument("--seed", type=int, required=True)
    drawing.add_argument("--rtl", type=int, default=2)
    drawing.add_argument("--constraints", type=int, default=1)
    running = commands.add_parser("run", help="plant every row in a copy and run its check")
    running.add_argument("--jobs", type=int, default=3)
    running.add_argument("--timeout", type=int, default=1500)
    args = parser.parse_args()
    if args.command == "draw":
        draw(args.seed, args.rtl, args.constraints)
        return 0
    return run(args.jobs, args.timeout)


if __name__ == "__main__":
    sys.exit(main())
