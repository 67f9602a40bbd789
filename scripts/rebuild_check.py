#!/usr/bin/env python3
import argparse
import hashlib
import os
import re
import sys

NO_FIGURE = "no figure in the record"
HEADING_MARKS = set("=-~^*+#")


def read_table(path):
    rows = []
    problems = []
    with open(path) as file:
        for number, line in enumerate(file, 1):
            text = line.strip()
            if not text or text.startswith("#"):
                continue
            fields = [field.strip() for field in text.split("|")]
            if len(fields) != 5 or not all(fields[:4]):
                problems.append(f"{path}:{number}: not five fields (release | file | SHA-256 | record | section)")
                continue
            release, name, figure, record, section = fields
            if figure != NO_FIGURE:
                figure = figure.lower()
                if not re.fullmatch(r"[0-9a-f]{8,64}", figure):
                    problems.append(f"{path}:{number}: '{figure}' is neither a SHA-256, a prefix of one, "
                                    f"nor '{NO_FIGURE}'")
                    continue
                if not section:
                    problems.append(f"{path}:{number}: a figure needs the section of the record that gives it")
                    continue
            rows.append({"line": number, "release": release, "file": name, "figure": figure, "record": record,
                         "section": section})
    return rows, problems


# A heading is a line of text over a line of one repeated mark at least as long. The first is the title, and
# the text before the second is the record's opening.
def read_records(folder):
    records = {}
    for name in sorted(os.listdir(folder)):
        if not name.endswith(".rst"):
            continue
        with open(os.path.join(folder, name)) as file:
            lines = file.read().splitlines()
        sections = []
        for index in range(len(lines) - 1):
            text, under = lines[index].rstrip(), lines[index + 1].rstrip()
            if text and under and set(under) <= HEADING_MARKS and len(set(under)) == 1 and len(under) >= len(text):
                sections.append((text, index))
        if not sections:
            continue
        title = sections[0][0]
        bodies = {}
        starts = [(("opening" if position == 0 else text), index) for position, (text, index) in enumerate(sections)]
        for position, (text, index) in enumerate(starts):
            end = starts[position + 1][1] if position + 1 < len(starts) else len(lines)
            bodies[text] = "\n".join(lines[index + 2:end])
        records[title] = {"file": name, "sections": bodies}
    return records


def sha256_of(path):
    digest = hashlib.sha256()
    with open(path, "rb") as file:
        for block in iter(lambda: file.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser(description="SHA-256 of rebuilt layout files against the figures of the "
                                     "release records.")
    parser.add_argument("--sums", required=True, help="table of expected sums")
    parser.add_argument("--records", required=True, help="folder of the run records (.rst)")
    parser.add_argument("--root", default=".", help="folder that the table's file names start from")
    parser.add_argument("--file", action="append", default=[], metavar="NAME",
                        help="a rebuilt file that the table must cover, with a figure or marked as having none")
    parser.add_argument("--report", help="also write the result table here")
    args = parser.parse_args()

    rows, problems = read_table(args.sums)
    records = read_records(args.records)
    failures = len(problems)
    lines = [f"FAIL table   {problem}" for problem in problems]

    # EXPECTED AGAINST MEASURED
    measured = {}
    for row in rows:
        path = os.path.join(args.root, row["file"])
        source = f"{row['record']}, {row['section'] or 'whole record'}"
        notes = []
        record = records.get(row["record"])
        if record is None:
            notes.append(f"no record titled '{row['record']}' in {args.records}")
        elif row["figure"] != NO_FIGURE:
            body = record["sections"].get(row["section"])
            if body is None:
                notes.append(f"no section '{row['section']}' in {row['record']} ({record['file']})")
            elif not re.search(r"(?<![0-9a-fA-F])" + row["figure"], body, re.IGNORECASE):
                notes.append(f"figure not found in {row['record']}, {row['section']}")
        if row["file"] not in measured:
            measured[row["file"]] = sha256_of(path) if os.path.isfile(path) else None
        sha = measured[row["file"]]
        if row["figure"] == NO_FIGURE:
            status = "UNCHECKED"
            expected = "(none)"
            if sha is None:
                notes.append("file missing")
        else:
            expected = row["figure"] if len(row["figure"]) == 64 else row["figure"] + "..."
            if sha is None:
                notes.append("file missing")
            elif not sha.startswith(row["figure"]):
                notes.append("changed" if len(row["figure"]) == 64 else f"changed in its first {len(row['figure'])} digits")
            elif len(row["figure"]) < 64:
                notes.append(f"prefix of {len(row['figure'])} digits compared")
            status = "PASS"
        if any(not note.startswith("prefix") for note in notes):
            status = "FAIL"
            failures += 1
        row.update(status=status, expected=expected, sha=sha, notes=notes, source=source)
        detail = "; ".join(notes + ([NO_FIGURE] if row["figure"] == NO_FIGURE else []))
        lines.append(f"{status:9} {row['release']:4} {row['file']}\n"
                     f"          expected {expected}\n"
                     f"          measured {sha or '(missing)'}\n"
                     f"          from     {source}" + (f"\n          note     {detail}" if detail else ""))

    # FILES THAT NO LINE COVERS
    covered = {row["file"] for row in rows}
    for name in args.file:
        if name not in covered:
            failures += 1
            path = os.path.join(args.root, name)
            sha = sha256_of(path) if os.path.isfile(path) else None
            lines.append(f"FAIL      {name}\n          measured {sha or '(missing)'}\n"
                         f"          note     unchecked: no line of {args.sums} names it")

    compared = sum(row["figure"] != NO_FIGURE for row in rows)
    unchecked = sum(row["figure"] == NO_FIGURE for row in rows)
    passed = sum(row["status"] == "PASS" for row in rows)
    lines.append(f"rebuild-check: {compared} figures compared, {passed} passed, {failures} failed, "
                 f"{unchecked} files unchecked ({NO_FIGURE})")
    lines.append("rebuild-check: " + ("FAILED" if failures else "PASSED"))
    text = "\n".join(lines) + "\n"
    print(text, end="")
    if args.report:
        os.makedirs(os.path.dirname(os.path.abspath(args.report)), exist_ok=True)
        with open(args.report, "w") as file:
            file.write(text)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
