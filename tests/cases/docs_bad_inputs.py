#!/usr/bin/env python3
"""Bad copies of the documents, each of which scripts/docs_check must fail."""

import argparse
import os
import re
import shutil
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
CHECK = os.path.join(ROOT, "scripts", "docs_check")
FOLDERS = ("doc", "runs")
LINK_PATTERNS = (
    re.compile(r"\]\(([^)\s]+)\)"),
    re.compile(r"<([^<>`\s]+)>`__?"),
    re.compile(r"^\s*\.\.\s+(?:image|figure|include)::\s*(\S+)", re.MULTILINE),
    re.compile(r"^\s*\.\.\s+_[^:]+:\s*(\S+)\s*$", re.MULTILINE),
)
URL_SCHEME = re.compile(r"^[A-Za-z][A-Za-z0-9+.-]*:")


def documents(root):
    names = ["README.md"]
    for folder in FOLDERS:
        for path, subfolders, files in os.walk(os.path.join(root, folder)):
            names += [os.path.relpath(os.path.join(path, name), root) for name in files if name.endswith(".rst")]
    return names


def link_targets(root):
    """Files and folders outside the document folders that the documents link to."""
    targets = set()
    for name in documents(root):
        with open(os.path.join(root, name), encoding="utf-8") as handle:
            text = handle.read()
        folder = os.path.dirname(os.path.join(root, name))
        for pattern in LINK_PATTERNS:
            for uri in pattern.findall(text):
                path = uri.split("#", 1)[0]
                if not path or URL_SCHEME.match(path) or path.startswith("/"):
                    continue
                target = os.path.relpath(os.path.normpath(os.path.join(folder, path)), root)
                if target.startswith("..") or target.split(os.sep)[0] in FOLDERS + ("README.md",):
                    continue
                if os.path.exists(os.path.join(root, target)):
                    targets.add(target)
    return sorted(targets)


def copy_tree(destination):
    if os.path.exists(destination):
        shutil.rmtree(destination)
    os.makedirs(destination)
    shutil.copy2(os.path.join(ROOT, "README.md"), destination)
    for folder in FOLDERS:
        shutil.copytree(os.path.join(ROOT, folder), os.path.join(destination, folder))
    for target in link_targets(ROOT):
        source = os.path.join(ROOT, target)
        copy = os.path.join(destination, target)
        os.makedirs(os.path.dirname(copy), exist_ok=True)
        if os.path.isdir(source):
            shutil.copytree(source, copy, dirs_exist_ok=True)
        else:
            shutil.copy2(source, copy)


def read(root, name):
    with open(os.path.join(root, name), encoding="utf-8") as handle:
        return handle.read()


def write(root, name, text):
    with open(os.path.join(root, name), "w", encoding="utf-8") as handle:
        handle.write(text)


def append(root, name, text):
    write(root, name, read(root, name).rstrip("\n") + "\n\n" + text + "\n")


# Faults, each with the pattern that the check's output must hold
def repeated_paragraph(root):
    text = read(root, "README.md")
    paragraphs = [block for block in text.split("\n\n")
                  if block.strip() and not block.lstrip().startswith(("#", "|", "!", "    "))]
    paragraph = max(paragraphs, key=len).strip("\n")
    copies = 200 * 1000 // (len(paragraph.encode("utf-8")) + 2) + 1
    write(root, "README.md", text.replace(paragraph, "\n\n".join([paragraph] * copies), 1))
    return r"README\.md: \d+ bytes, over the limit of 200 kB \(200000 bytes\)"


def markdown_missing_link(root):
    append(root, "README.md", "The old pin plan is in [doc/pins_old.rst](doc/pins_old.rst).")
    return r"README\.md:\d+: link to a missing file or folder: doc/pins_old\.rst"


def rst_missing_image(root):
    append(root, "doc/release.rst", ".. image:: img/layout_missing.png")
    return r"doc/release\.rst:\d+: link to a missing file or folder: img/layout_missing\.png"


def rst_unterminated_literal(root):
    append(root, "doc/interface.rst", "The status is read from ``STATUS after the reset.")
    return r"doc/interface\.rst:\d+: WARNING: Inline literal start-string without end-string"


def rst_short_underline(root):
    text = read(root, "doc/spec.rst")
    match = re.search(r"^(\S[^\n]{5,})\n(-{6,})$", text, re.MULTILINE)
    if not match or len(match.group(2)) != len(match.group(1)):
        raise ValueError("no section title with an exact underline in doc/spec.rst")
    short = match.group(1) + "\n" + "-" * (len(match.group(1)) - 2)
    write(root, "doc/spec.rst", text[:match.start()] + short + text[match.end():])
    return r"doc/spec\.rst:\d+: WARNING: Title underline too short"


def rst_missing_link(root):
    append(root, "runs/index.rst", "The runs before run 1 are in `the early records <000_early.rst>`_.")
    return r"runs/index\.rst:\d+: link to a missing file or folder: 000_early\.rst"


CASES = (
    ("README of one paragraph repeated past 200 kB", "readme_repeated", repeated_paragraph),
    ("Markdown link to a missing file", "markdown_link", markdown_missing_link),
    ("missing image in an .rst", "rst_image", rst_missing_image),
    ("unterminated inline literal in an .rst", "rst_literal", rst_unterminated_literal),
    ("title underline too short in an .rst", "rst_underline", rst_short_underline),
    (".rst link to a missing file", "rst_link", rst_missing_link),
)


def run_check(root):
    result = subprocess.run([CHECK, "--root", root], capture_output=True, text=True, timeout=600)
    lines = (result.stdout + result.stderr).strip().splitlines()
    return result.returncode, lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--work", required=True, help="folder for the copies")
    arguments = parser.parse_args()
    work = os.path.abspath(arguments.work)
    os.makedirs(work, exist_ok=True)
    failed = 0

    # Clean copy must pass
    clean = os.path.join(work, "clean")
    copy_tree(clean)
    status, lines = run_check(clean)
    if status == 0 and lines and lines[-1] == "DOCS PASS":
        print("docs cases: clean copy: passes")
    else:
        failed += 1
        print(f"docs cases: FAIL clean copy: exit {status}, last line {lines[-1] if lines else 'none'}")
        for line in lines:
            if "FAULT" in line:
                print(f"  {line}")

    # Each bad copy must fail and name its fault
    for title, folder, make_fault in CASES:
        copy = os.path.join(work, folder)
        try:
            copy_tree(copy)
            expected = re.compile(make_fault(copy))
            status, lines = run_check(copy)
        except (OSError, ValueError, subprocess.TimeoutExpired) as error:
            failed += 1
            print(f"docs cases: FAIL {title}: case not made ({error})")
            continue
        named = [line for line in lines if expected.search(line)]
        if status == 1 and lines and lines[-1] == "DOCS FAIL" and named:
            print(f"docs cases: {title}: fails with '{named[0].removeprefix('docs: FAULT ')}'")
        else:
            failed += 1
            print(f"docs cases: FAIL {title}: exit {status}, last line {lines[-1] if lines else 'none'}, "
                  f"fault {'named' if named else 'not named'}")

    print(f"docs cases: {len(CASES) + 1 - failed} of {len(CASES) + 1} as expected")
    print("DOCS CASES PASS" if failed == 0 else "DOCS CASES FAIL")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
