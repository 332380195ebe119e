# Late kit update check

import os
import re
import shutil
import subprocess
import sys
import tempfile
from decimal import Decimal
from pathlib import Path

sys.path.insert(0, str(Path(__file__).parent))
import rules  # noqa: E402

REWRITTEN_FILES = ("setRC.tcl", "rcx_patterns.rules")


class Check:
    def __init__(self):
        self.failures = 0

    def fail(self, text):
        self.failures += 1
        print(f"check-kit: FAIL {text}")

    def passed(self, text):
        print(f"check-kit: ok {text}")


def same_target(place, path):
    return place.is_symlink() and place.resolve() == path.resolve()


def compare_tree(check, installed, copy, rewritten):
    """Every entry of the copy links to the installed one, but the files that the update rewrites."""
    wrong = []
    for folder, folders, files in os.walk(copy):
        for name in folders + files:
            place = Path(folder) / name
            relative = str(place.relative_to(copy))
            path = installed / relative
            if not path.exists() and not path.is_symlink():
                wrong.append(f"{relative} is not in the installed kit")
            elif relative in rewritten:
                if place.is_symlink() or not place.is_file():
                    wrong.append(f"{relative} is not rewritten")
            elif path.is_symlink() and "/" not in os.readlink(path):
                if not place.is_symlink() or os.readlink(place) != os.readlink(path):
                    wrong.append(f"{relative} does not link to {os.readlink(path)} beside it")
            elif place.is_dir() and not place.is_symlink():
                if path.is_symlink() or not path.is_dir():
                    wrong.append(f"{relative} is a folder of the copy's own")
            elif not same_target(place, path):
                wrong.append(f"{relative} is neither rewritten nor a link to the installed file")
    for folder, folders, files in os.walk(installed):
        for name in folders + files:
            relative = (Path(folder) / name).relative_to(installed)
            if not (copy / relative).exists() and not (copy / relative).is_symlink():
                wrong.append(f"{relative} is missing")
        folders[:] = [name for name in folders if (copy / Path(folder).relative_to(installed) / name).is_dir()
                      and not (copy / Path(folder).relative_to(installed) / name).is_symlink()]
    if wrong:
        for text in wrong:
            check.fail(f"{copy.name}: {text}")
    else:
        check.passed(f"{copy.name}: every other entry links to the installed kit")


def compare_barred(check, path, place, cells, banned):
    """The copy equals the installed text with one dont_use line in each banned cell."""
    was, now = rules.read_lines(path), rules.read_lines(place)
    headers = {cell.first: name for name, cell in cells.items()}
    expected = {name for name in cells if name in banned}
    found, at = set(), 0
    for number, line in enumerate(now):
        if at < len(was) and line == was[at]:
            at += 1
            continue
        if line == rules.DONT_USE_LINE and at - 1 in headers and headers[at - 1] not in found:
            found.add(headers[at - 1])
            continue
        check.fail(f"{place.name}:{number + 1} differs from the installed file: {line.strip()[:80]}")
        return
    if at != len(was):
        check.fail(f"{place.name} ends {len(was) - at} lines early")
    elif found != expected:
        check.fail(f"{place.name}: barred {sorted(found - expected)[:4]} beyond the ban, and missed {sorted(expected - found)[:4]}")
    else:
        check.passed(f"{place.name}: {len(found)} cells barred, nothing else changed")


def compare_removed(check, path, place, cells, banned):
    """The copy equals the installed text without the banned cells' groups."""
    dropped = set()
    for name, cell in cells.items():
        if name in banned:
            dropped.update(range(cell.first, cell.last + 1))
    kept = [line for number, line in enumerate(rules.read_lines(path)) if number not in dropped]
    now = rules.read_lines(place)
    if kept == now:
        check.passed(f"signoff/{place.name}: {len(banned.keys() & cells.keys())} cells removed, nothing else changed")
        return
    first = next((number for number, (a, b) in enumerate(zip(kept, now)) if a != b), min(len(kept), len(now)))
    check.fail(f"signoff/{place.name}:{first + 1} differs from the installed file without the banned cells")


def read_by_timer(paths):
    """{file: {cell: (dont_use, buffer, inverter)}} as OpenSTA reads the Liberty."""
    found = {}
    with tempfile.TemporaryDirectory() as folder:
        for path in paths:
            script = Path(folder) / "read.tcl"
            script.write_text(f"read_liberty {{{path}}}\n"
                              "foreach cell [get_lib_cells */*] {\n"
                              "  puts \"CELL [get_property $cell name] [get_property $cell dont_use]"
                              " [get_property $cell is_buffer] [get_property $cell is_inverter]\"\n"
                              "}\nexit\n")
            result = subprocess.run(["sta", "-no_init", "-no_splash", "-threads", "1", "-exit", str(script)],
                                    capture_output=True, text=True, timeout=300)
            rows = re.findall(r"^CELL (\S+) ([01]) ([01]) ([01])$", result.stdout, re.M)
            if result.returncode or not rows:
                raise rules.KitError(f"the timer could not read {path}: {result.stdout[-300:]}{result.stderr[-300:]}")
            found[path] = {name: tuple(flag == "1" for flag in flags) for name, *flags in rows}
    return found


def compare_by_timer(check, barred, removed, banned, read):
    """Hold the copies to the ban as the timer reads them, with its own buffer and inverter test."""
    seen = read_by_timer(list(barred) + list(removed))
    wrong = []
    for place, path in barred.items():
        cells = read[path.resolve()]
        table = seen[place]
        if set(table) != set(cells):
            wrong.append(f"{place.name}: the timer reads other cells than the file holds")
        bar = {name for name, (dont_use, _, _) in table.items() if dont_use}
        if bar != banned.keys() & cells.keys():
            wrong.append(f"{place.name}: the timer finds {sorted(bar ^ (banned.keys() & cells.keys()))[:4]} barred against the ban")
        drives = {name for name, (_, buffer, inverter) in table.items()
                  if (buffer or inverter) and "p" in rules.Cell(name, 0, place).drive}
        fractional = {name for name, rule in banned.items() if rule == "fractional"} & cells.keys()
        if drives != fractional:
            wrong.append(f"{place.name}: the timer's fractional inverters and buffers {sorted(drives ^ fractional)[:4]} differ from the ban")
    for place, path in removed.items():
        cells = read[path.resolve()]
        if set(seen[place]) != set(cells) - banned.keys():
            wrong.append(f"signoff/{place.name}: the timer reads {sorted(set(seen[place]) ^ (set(cells) - banned.keys()))[:4]} against the ban")
    for text in wrong:
        check.fail(text)
    if not wrong:
        check.passed(f"the timer reads {len(barred)} barred and {len(removed)} sign-off Liberty files as the ban states")


def exact_share(check, label, was, now, share):
    """Whether now is was times share, exactly."""
    if Decimal(now) == Decimal(was) * share:
        return True
    ratio = Decimal(now) / Decimal(was) if Decimal(was) else "infinite"
    check.fail(f"{label}: {was} became {now}, {ratio} times, against {share}")
    return False


def compare_set_rc(check, path, place):
    was, now = rules.read_lines(path), rules.read_lines(place)
    if len(was) != len(now):
        check.fail(f"setRC.tcl has {len(now)} lines against {len(was)}")
        return
    good = True
    for number, (old, new) in enumerate(zip(was, now)):
        share = rules.set_rc_share(old)
        old_words, new_words = old.split(), new.split()
        if share is None or "-capacitance" not in old_words:
            if old != new:
                check.fail(f"setRC.tcl:{number + 1} changed: {new}")
                good = False
            continue
        at = old_words.index("-capacitance") + 1
        if old_words[:at] + old_words[at + 1:] != new_words[:at] + new_words[at + 1:]:
            check.fail(f"setRC.tcl:{number + 1} changed beyond its capacitance: {new}")
            good = False
        elif exact_share(check, f"setRC.tcl:{number + 1}", old_words[at], new_words[at], share):
            label = old_words[2] if "-layer" in old_words else old_words[1]
            print(f"check-kit: setRC.tcl {old_words[0]} {label}: capacitance {old_words[at]} to {new_words[at]}")
        else:
            good = False
    if good:
        check.passed("setRC.tcl: capacitance raised by the stated share on each line, resistance unchanged")


def compare_rcx(check, path, place):
    was, now = rules.read_lines(path), rules.read_lines(place)
    if len(was) != len(now):
        check.fail(f"rcx_patterns.rules has {len(now)} lines against {len(was)}")
        return
    rows = {number: (layer, kind) for number, layer, kind in rules.rcx_rows(was)}
    totals, good = {}, True
    for number, (old, new) in enumerate(zip(was, now)):
        if number not in rows:
            if old.split() != new.split():
                check.fail(f"rcx_patterns.rules:{number + 1} changed: {new}")
                good = False
            continue
        layer, kind = rows[number]
        share = rules.rcx_share(layer, kind)
        old_words, new_words = old.split(), new.split()
        if len(new_words) != 4 or Decimal(old_words[0]) != Decimal(new_words[0]) or Decimal(old_words[3]) != Decimal(new_words[3]):
            check.fail(f"rcx_patterns.rules:{number + 1} changed its distance or resistance: {new}")
            good = False
            continue
        for column in (1, 2):
            if not exact_share(check, f"rcx_patterns.rules:{number + 1} {layer} {kind}", old_words[column], new_words[column], share):
                good = False
            elif kind != "RESOVER":
                total = totals.setdefault(layer, [Decimal(0), Decimal(0)])
                total[0] += Decimal(old_words[column])
                total[1] += Decimal(new_words[column])
    for layer, (old, new) in sorted(totals.items()):
        if old:
            print(f"check-kit: rcx_patterns.rules {layer}: capacitance entries sum {old:.6E} to {new:.6E}, {new / old:.4f} times")
    if good:
        check.passed("rcx_patterns.rules: capacitance raised by the stated share on each layer, distances and resistance unchanged")


def main():
    installed, copy = rules.folders("Hold the updated kit copy to the stated update.", "copy", "the folder that the update wrote")
    check = Check()
    if shutil.which("sta") is None:
        raise rules.KitError("the timer (sta) is not on the path")

    # find the banned cells again
    banned, read = rules.banned_cells(installed)
    rules.count_report(banned)
    listed = [line.split() for line in rules.read_lines(copy / "banned.txt") if line and not line.startswith("#")]
    if {cell: rule for cell, rule in listed} != banned or len(listed) != len(banned):
        check.fail("banned.txt does not list the banned cells")

    # the platform copy
    platform = copy / "asap7"
    holding = {str(path.relative_to(installed)) for path in rules.liberty_files(installed / "lib")
               if not (path.is_symlink() and "/" not in os.readlink(path)) and banned.keys() & read[path.resolve()].keys()}
    compare_tree(check, installed, platform, holding | set(REWRITTEN_FILES))
    barred = {}
    for relative in sorted(holding):
        path, place = installed / relative, platform / relative
        if place.is_file() and not place.is_symlink():
            compare_barred(check, path.resolve(), place, read[path.resolve()], banned)
            barred[place] = path

    # the sign-off Liberty
    removed, wrong = {}, []
    names = set(rules.signoff_liberty_names())
    for name in sorted(names):
        path, place = (installed / "lib" / "NLDM" / name).resolve(), copy / "signoff" / name
        if not (banned.keys() & read[path].keys()):
            if not same_target(place, path):
                wrong.append(f"signoff/{name} is not a link to the installed file")
        elif place.is_file() and not place.is_symlink():
            compare_removed(check, path, place, read[path], banned)
            removed[place] = path
        else:
            wrong.append(f"signoff/{name} is not rewritten")
    wrong += [f"signoff/{place.name} is not a sign-off library" for place in (copy / "signoff").iterdir() if place.name not in names]
    for text in wrong:
        check.fail(text)
    compare_by_timer(check, barred, removed, banned, read)

    # the wire estimate and the extraction rules
    compare_set_rc(check, installed / "setRC.tcl", platform / "setRC.tcl")
    compare_rcx(check, installed / "rcx_patterns.rules", platform / "rcx_patterns.rules")

    if check.failures:
        print(f"KIT FAIL: {check.failures} differences from the stated update")
        sys.exit(1)
    print("KIT PASS")


if __name__ == "__main__":
    try:
        main()
    except (rules.KitError, OSError, KeyError, ValueError, subprocess.SubprocessError) as error:
        print(f"check-kit: ERROR {error}")
        print("KIT FAIL: the check could not run")
        sys.exit(1)
