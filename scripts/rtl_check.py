#!/usr/bin/env python3
import argparse
import os
import re
import sys

HEADING_MARKS = set("=-~^*+#")
KINDS = ("changed", "added", "removed")


def files_under(folder):
    names = set()
    for directory, _, files in os.walk(folder):
        for name in files:
            names.add(os.path.relpath(os.path.join(directory, name), folder))
    return names


def is_underline(line, title):
    text = line.rstrip()
    return (len(text) >= 3 and len(set(text)) == 1 and text[0] in HEADING_MARKS
            and title.strip() != "" and len(text) >= len(title.rstrip()))


# SECTION
# The lines from below the heading to the next heading of any level.
def section(lines, heading):
    for index in range(len(lines) - 1):
        if lines[index].strip() == heading and is_underline(lines[index + 1], lines[index]):
            body = []
            for number in range(index + 2, len(lines)):
                if number + 1 < len(lines) and is_underline(lines[number + 1], lines[number]) \
                        and not is_underline(lines[number], "x" * 3):
                    break
                body.append(lines[number])
            return body
    return None


# LIST TABLE
# The first list-table of the section, as rows of cells, with its header row count. A cell may run over
# several lines, which are joined.
def list_table(body):
    start = next((index for index, line in enumerate(body) if line.strip() == ".. list-table::"), None)
    if start is None:
        return None, 0
    header_rows = 0
    rows = []
    for line in body[start + 1:]:
        text = line.strip()
        if not text:
            continue
        if not line.startswith(" "):
            break
        option = re.fullmatch(r":header-rows:\s*(\d+)", text)
        if option:
            header_rows = int(option.group(1))
        elif text.startswith(":"):
            continue
        elif text.startswith("* -"):
            rows.append([text[3:].strip()])
        elif text.startswith("- ") or text == "-":
            if not rows:
                return None, 0
            rows[-1].append(text[1:].strip())
        elif rows:
            rows[-1][-1] = (rows[-1][-1] + " " + text).strip()
    return rows, header_rows


def plain(cell):
    return cell.replace("``", "").strip()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--reference", required=True, help="release 3.0's rtl/ folder")
    parser.add_argument("--rtl", required=True, help="the rtl/ folder to check")
    parser.add_argument("--notes", required=True, help="the notes that list the changes")
    parser.add_argument("--heading", required=True)
    parser.add_argument("--report")
    args = parser.parse_args()

    lines_out = []
    failed = 0

    def say(text):
        lines_out.append(text)
        print(text)

    def fail(text):
        nonlocal failed
        failed += 1
        say(f"FAIL {text}")

    # INPUTS
    for folder in (args.reference, args.rtl):
        if not os.path.isdir(folder) or not files_under(folder):
            fail(f"{folder}: no such folder, or it holds no file")
    listed = {}
    notes_lines = None
    try:
        with open(args.notes) as file:
            notes_lines = file.read().split("\n")
    except OSError as error:
        fail(f"{args.notes}: cannot be read ({error.strerror})")

    # LISTED CHANGES
    if notes_lines is not None:
        body = section(notes_lines, args.heading)
        if body is None:
            fail(f"{args.notes}: no heading '{args.heading}'")
        else:
            rows, header_rows = list_table(body)
            if rows is None:
                fail(f"{args.notes}: no table under '{args.heading}'")
            elif header_rows != 1 or len(rows) < 2:
                fail(f"{args.notes}: the table under '{args.heading}' needs one header row and a body")
            else:
                header = [plain(cell).lower() for cell in rows[0]]
                if header[:3] != ["file", "change", "reason"]:
                    fail(f"{args.notes}: the table under '{args.heading}' has columns {header}, "
                         "not file, change and reason")
                elif len(rows) == 2 and plain(rows[1][0]).lower() == "none":
                    pass
                else:
                    for row in rows[1:]:
                        cells = [plain(cell) for cell in row] + ["", "", ""]
                        name, kind, reason = cells[:3]
                        if name.lower() == "none":
                            fail(f"{args.notes}: a row 'none' beside listed changes")
                        elif kind not in KINDS:
                            fail(f"{args.notes}: {name}: change '{kind}' is not one of {', '.join(KINDS)}")
                        elif not reason:
                            fail(f"{args.notes}: {name}: listed without a reason")
                        elif name in listed:
                            fail(f"{args.notes}: {name}: listed twice")
                        else:
                            listed[name] = kind

    # FILE BY FILE
    reference = files_under(args.reference) if os.path.isdir(args.reference) else set()
    current = files_under(args.rtl) if os.path.isdir(args.rtl) else set()
    same = 0
    for name in sorted(reference | current):
        shown = f"rtl/{name}"
        if name not in current:
            kind = "removed"
        elif name not in reference:
            kind = "added"
        else:
            with open(os.path.join(args.reference, name), "rb") as old, \
                    open(os.path.join(args.rtl, name), "rb") as new:
                kind = None if old.read() == new.read() else "changed"
        if kind is None:
            if shown in listed:
                fail(f"{shown}: listed as {listed[shown]}, but equal to release 3.0's")
            else:
                same += 1
                say(f"PASS {shown} equal to release 3.0's")
        elif shown not in listed:
            fail(f"{shown}: {kind} since release 3.0 and not listed under '{args.heading}'")
        elif listed[shown] != kind:
            fail(f"{shown}: {kind} since release 3.0, but listed as {listed[shown]}")
        else:
            say(f"LISTED {shown} {kind}")
    for name in sorted(set(listed) - {f"rtl/{name}" for name in reference | current}):
        fail(f"{name}: listed, but in neither release 3.0's RTL nor this one")

    say(f"rtl check: {len(reference | current)} files, {same} equal, {len(listed)} listed, {failed} failed")
    if args.report:
        with open(args.report, "w") as file:
            file.write("\n".join(lines_out) + "\n")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
