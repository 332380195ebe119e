# Late kit update

import os
import shutil
import sys
from decimal import Decimal
from pathlib import Path

sys.path.insert(0, str(Path(__file__).parent))
import rules  # noqa: E402


def link(target, place):
    place.parent.mkdir(parents=True, exist_ok=True)
    os.symlink(target, place)


def barred(lines, cells, banned):
    """The Liberty text with dont_use on each banned cell."""
    firsts = {cell.first for name, cell in cells.items() if name in banned}
    out = []
    for number, line in enumerate(lines):
        out.append(line)
        if number in firsts:
            out.append(rules.DONT_USE_LINE)
    return out


def removed(lines, cells, banned):
    """The Liberty text without the banned cells."""
    dropped = set()
    for name, cell in cells.items():
        if name in banned:
            dropped.update(range(cell.first, cell.last + 1))
    return [line for number, line in enumerate(lines) if number not in dropped]


def scaled(token, share):
    value = Decimal(token)
    return token if value == 0 or share == 1 else rules.number_text(value * share)


def scale_set_rc(lines):
    out = []
    for line in lines:
        share = rules.set_rc_share(line)
        if share is not None and share != 1:
            words = line.split(" ")
            at = words.index("-capacitance") + 1
            words[at] = scaled(words[at], share)
            line = " ".join(words)
        out.append(line)
    return out


def scale_rcx(lines):
    out = list(lines)
    for number, layer, kind in rules.rcx_rows(lines):
        share = rules.rcx_share(layer, kind)
        words = lines[number].split()
        words[1], words[2] = scaled(words[1], share), scaled(words[2], share)
        out[number] = " ".join(words)
    return out


def mirror_liberty(installed, copy, banned, read):
    """Rewrite each Liberty file that holds a banned cell, and link the rest."""
    rewritten = 0
    for path in sorted(installed.rglob("*")):
        place = copy / path.relative_to(installed)
        if path.is_dir() and not path.is_symlink():
            place.mkdir(parents=True, exist_ok=True)
            continue
        target = os.readlink(path) if path.is_symlink() else None
        if target and "/" not in target:
            link(target, place)
            continue
        cells = read.get(path.resolve())
        if cells and banned.keys() & cells.keys():
            rules.write_lines(place, barred(rules.read_lines(path), cells, banned))
            rewritten += 1
        else:
            link(path.resolve(), place)
    return rewritten


def write_signoff_liberty(installed, folder, banned, read):
    """The sign-off corners' Liberty, without the banned cells."""
    folder.mkdir(parents=True)
    rewritten = 0
    for name in rules.signoff_liberty_names():
        path = (installed / "lib" / "NLDM" / name).resolve()
        cells = read[path]
        if banned.keys() & cells.keys():
            rules.write_lines(folder / name, removed(rules.read_lines(path), cells, banned))
            rewritten += 1
        else:
            link(path, folder / name)
    return rewritten


def main():
    installed, out = rules.folders("Write the updated copy of the ASAP7 kit.", "out", "the folder of the copy")
    fresh = out.with_name(out.name + ".new")
    shutil.rmtree(fresh, ignore_errors=True)

    # find the banned cells
    banned, read = rules.banned_cells(installed)
    rules.count_report(banned)

    # link the platform, then rewrite what the update changes
    platform = fresh / "asap7"
    platform.mkdir(parents=True)
    for entry in sorted(installed.iterdir()):
        if entry.name not in ("lib", "setRC.tcl", "rcx_patterns.rules"):
            link(entry, platform / entry.name)
    count = mirror_liberty(installed / "lib", platform / "lib", banned, read)
    print(f"kit: barred the banned cells in {count} Liberty files")
    rules.write_lines(platform / "setRC.tcl", scale_set_rc(rules.read_lines(installed / "setRC.tcl")))
    rules.write_lines(platform / "rcx_patterns.rules", scale_rcx(rules.read_lines(installed / "rcx_patterns.rules")))
    print("kit: scaled the capacitance of setRC.tcl and rcx_patterns.rules")

    # write the sign-off Liberty and the list for the ECO
    count = write_signoff_liberty(installed, fresh / "signoff", banned, read)
    print(f"kit: removed the banned cells from {count} sign-off Liberty files")
    rows = [f"{cell} {rule}" for cell, rule in sorted(banned.items())]
    rules.write_lines(fresh / "banned.txt", ["# banned cells, written by flow/kit/update.py"] + rows + [""])

    shutil.rmtree(out, ignore_errors=True)
    fresh.rename(out)
    print(f"kit: wrote {out}")


if __name__ == "__main__":
    try:
        main()
    except rules.KitError as error:
        print(f"kit: ERROR {error}")
        sys.exit(1)
