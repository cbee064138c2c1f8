"""Hand-off of a level"""

import argparse
import hashlib
import json
import os
import pathlib
import shutil
import subprocess
import sys

# Timing corners of the flow whose parasitics the constraints are read with
CORNERS = ("slow", "typical", "fast")

# Manifest and kit update list in every hand-off folder
MANIFEST = "manifest.tsv"
KIT_LIST = "kit_update_files.tsv"
SCRIPT = "flow/handoff.py"

CHUNK = 1 << 20


class HandoffError(Exception):
    """A missing, empty or mismatched input, with the make target that makes it."""


def say(text):
    print(f"handoff: {text}", flush=True)


def readable_size(size):
    if size < 100_000:
        return f"{size / 1e3:.1f} kB"
    return f"{size / 1e6:.1f} MB"


def file_digest(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        while chunk := stream.read(CHUNK):
            digest.update(chunk)
    return digest.hexdigest()


def copy_with_digest(source, target):
    """Copy a file and return its size and sha256, both from the bytes written."""
    digest = hashlib.sha256()
    size = 0
    with open(source, "rb") as reader, open(target, "wb") as writer:
        while chunk := reader.read(CHUNK):
            digest.update(chunk)
            writer.write(chunk)
            size += len(chunk)
    return size, digest.hexdigest()


# Inputs of a folder

def missing_inputs(files, needs, kit_update, signoff):
    """Every input that is missing or empty, each with the target that makes it."""
    wanted = [(source, target) for _, source, target in files] + needs
    if kit_update:
        folder, target = kit_update
        wanted.append((folder + ".stamp", target))
    if signoff:
        wanted.append(tuple(signoff))
    missing = []
    for source, target in wanted:
        if not os.path.isfile(source):
            missing.append(f"{source} is missing; make {target} writes it")
        elif os.path.getsize(source) == 0:
            missing.append(f"{source} is empty; make {target} writes it again")
    return len(wanted), missing


def folder_label(folder):
    return "/".join(pathlib.PurePath(folder).parts[-2:])


def check_inputs(arguments):
    label = folder_label(arguments.folder)
    wanted, missing = missing_inputs(arguments.file, arguments.need, arguments.kit_update, arguments.signoff)
    for line in missing:
        say(f"{label}: {line}")
    if missing:
        raise HandoffError(f"{label}: {len(missing)} of {wanted} inputs missing or empty, nothing written")
    say(f"{label}: all {wanted} inputs present")


# Sign-off report

def read_signoff(report_path, target):
    """Verdict and input digests of the sign-off run whose parasitics are handed off."""
    try:
        with open(report_path) as stream:
            report = json.load(stream)
        verdict = report["verdict"]
        inputs = report["inputs"]
    except (OSError, ValueError, KeyError) as error:
        raise HandoffError(f"{report_path} cannot be read ({error}); make {target} writes it again") from None
    return verdict, inputs


def check_judged(name, source, digest, inputs, report_path, target):
    """Hold a database or GDS to the one that sign-off judged, and say whether it judged one.

    The database must be among the inputs, since the parasitics were
    extracted from it. A run of some checks alone may leave the GDS out.
    """
    tail = "/".join(pathlib.PurePath(source).parts[-2:])
    judged = {path: value for path, value in inputs.items() if path.endswith("/" + tail)}
    if not judged and pathlib.PurePath(name).suffix == ".odb":
        raise HandoffError(f"{report_path} names no input {tail}, so its parasitics may be of another layout; "
                           f"make {target} judges it")
    if not judged:
        return False
    if digest not in judged.values():
        raise HandoffError(f"{name} ({source}) differs from the {tail} that {report_path} judged; "
                           f"make {target} judges the new one")
    return True


# Kit update list

def list_kit_update(folder, target, list_path):
    """List every file that the kit update wrote, and hold the list to the digest in its stamp."""
    stamp_path = folder + ".stamp"
    with open(stamp_path) as stream:
        stamp = stream.read().split()
    if len(stamp) != 3 or stamp[1] != "outputs":
        raise HandoffError(f"{stamp_path} holds no digest of the written files; make {target} writes it again")
    key, recorded = stamp[0], stamp[2]

    # Regular files hashed as the kit-update target does, and links to the installed kit
    rows = []
    digest_lines = []
    for root, directories, names in os.walk(folder):
        for name in sorted(names + [entry for entry in directories if os.path.islink(os.path.join(root, entry))]):
            path = os.path.join(root, name)
            relative = "./" + os.path.relpath(path, folder)
            if os.path.islink(path):
                link = os.readlink(path)
                if os.path.isfile(path):
                    rows.append((relative, str(os.path.getsize(path)), file_digest(path), link))
                else:
                    rows.append((relative, "-", "-", link))
            else:
                digest = file_digest(path)
                rows.append((relative, str(os.path.getsize(path)), digest, "-"))
                digest_lines.append((relative, f"{digest}  {relative}\n"))
    digest_lines.sort(key=lambda item: item[0].encode())
    total = hashlib.sha256("".join(line for _, line in digest_lines).encode()).hexdigest()[:16]
    if total != recorded:
        raise HandoffError(f"{folder} holds files with digest {total}, and its stamp records {recorded}; "
                           f"make {target} writes it again")

    rows.sort(key=lambda row: row[0].encode())
    with open(list_path, "w") as stream:
        stream.write(f"# Files that the kit update wrote in {folder}, listed by {SCRIPT}\n")
        stream.write(f"# Stamp key {key}, digest of the written files {recorded}\n")
        stream.write("file\tbytes\tsha256\tlink_to\n")
        for row in rows:
            stream.write("\t".join(row) + "\n")
    files = sum(1 for row in rows if row[3] == "-")
    return files, len(rows) - files, total


# Hand-off folder

def repository_commit():
    try:
        commit = subprocess.run(["git", "rev-parse", "HEAD"], check=True, capture_output=True, text=True).stdout.strip()
        changes = subprocess.run(["git", "status", "--porcelain"], check=True, capture_output=True, text=True).stdout
    except (OSError, subprocess.CalledProcessError) as error:
        raise HandoffError(f"cannot read the repository's commit ({error})") from None
    return commit + (" with local changes" if changes.strip() else "")


def collect(arguments):
    check_inputs(arguments)
    folder = pathlib.Path(arguments.folder)
    label = folder_label(folder)
    partial = folder.with_name(folder.name + ".partial")
    if partial.exists():
        shutil.rmtree(partial)
    partial.mkdir(parents=True, exist_ok=True)
    try:
        rows, verdict = fill_folder(arguments, partial, label)
    except (HandoffError, OSError):
        shutil.rmtree(partial)
        raise

    # Replace the previous hand-off only once every file is written
    if folder.exists():
        shutil.rmtree(folder)
    partial.rename(folder)
    total = sum(int(row[1]) for row in rows)
    say(f"{label}: {len(rows)} files, {readable_size(total)}, sign-off verdict {verdict}, listed in {folder / MANIFEST}")


def fill_folder(arguments, partial, label):
    """Copy and list every file of the folder, and return the manifest's rows and the sign-off verdict."""
    commit = repository_commit()
    verdict, judged_inputs = "not read", {}
    if arguments.signoff:
        verdict, judged_inputs = read_signoff(*arguments.signoff)

    # Copy every file, hashing the bytes written
    rows = []
    unjudged = []
    for name, source, target in arguments.file:
        size_before = os.path.getsize(source)
        size, digest = copy_with_digest(source, partial / name)
        if size != size_before:
            raise HandoffError(f"{source} changed while it was copied; make {target} may still be writing it")
        rows.append((name, str(size), digest, source, target))
        say(f"{label}: {name:24s} {readable_size(size):>9s} from {source}")
        if arguments.signoff and pathlib.PurePath(name).suffix in (".odb", ".gds"):
            if not check_judged(name, source, digest, judged_inputs, *arguments.signoff):
                unjudged.append(name)
                say(f"{label}: {name} is not among the inputs that {arguments.signoff[0]} judged")

    # List the kit update's files
    if arguments.kit_update:
        files, links, total = list_kit_update(arguments.kit_update[0], arguments.kit_update[1], partial / KIT_LIST)
        size = os.path.getsize(partial / KIT_LIST)
        say(f"{label}: {KIT_LIST:24s} {files} files and {links} links of {arguments.kit_update[0]}, "
            f"digest {total} as in its stamp")
        rows.append((KIT_LIST, str(size), file_digest(partial / KIT_LIST), arguments.kit_update[0],
                     f"handoff-{arguments.closure}-{arguments.level}"))

    # Manifest
    with open(partial / MANIFEST, "w") as stream:
        stream.write(f"# Hand-off of {arguments.level}, {arguments.closure} closure, written by {SCRIPT}\n")
        stream.write(f"# Repository commit {commit}\n")
        if arguments.signoff:
            stream.write(f"# Sign-off verdict {verdict} in {arguments.signoff[0]}\n")
        if unjudged:
            stream.write(f"# Not among the inputs that this sign-off run judged: {' '.join(unjudged)}\n")
        stream.write("file\tbytes\tsha256\tsource\tmade_by\n")
        for row in rows:
            stream.write("\t".join(row) + "\n")

    return rows, verdict


# Constraints of one mode

def write_sdc(arguments):
    """Write the level's constraints in one mode as the timer holds them.

    Runs in openroad -python. The three corners are loaded together, each
    with its sign-off parasitics, so that the port budgets name the one
    register nearest the mean clock arrival at every corner.
    """
    import openroad

    # Keep the technology referenced, since the design holds a pointer to it
    tech = openroad.Tech()
    design = openroad.Design(tech)

    # Stop on the first failing command, since evalTclString returns quietly on an error
    def tcl(command):
        design.evalTclString(f"set handoff_status [catch {{{command}}} handoff_message]")
        if design.evalTclString("set handoff_status") != "0":
            message = design.evalTclString("set handoff_message")
            raise HandoffError(f"{command}: {message}")

    missing = [path for path in [arguments.odb] + [path for _, path in arguments.spef] if not os.path.isfile(path)]
    if missing:
        raise HandoffError(f"missing {' '.join(missing)}")
    corners = [corner for corner, _ in arguments.spef]
    if sorted(corners) != sorted(CORNERS):
        raise HandoffError(f"parasitics named for {' '.join(corners)}, not for {' '.join(CORNERS)}")
    print(f"flow> {arguments.mode} constraints of {os.environ['LEVEL']} at {' '.join(corners)}", flush=True)

    # Kit, database and parasitics of every corner
    tcl("source flow/common/setup.tcl")
    tcl("set_thread_count $::env(THREADS)")
    tcl(f"read_kit {{{' '.join(corners)}}}")
    tcl(f"read_db {arguments.odb}")
    for corner, path in arguments.spef:
        tcl(f"read_spef -corner {corner} {path}")

    # Constraints of the mode with the clock tree built, as sign-off reads them
    tcl("set ::clock_tree_built 1")
    tcl(f"read_constraints {arguments.mode}")
    tcl("set_propagated_clock [all_clocks]")

    # Constraints in the kit's units, ps and fF, with a line that says so
    written = arguments.out + ".written"
    tcl(f"write_sdc -no_timestamp -digits 6 {written}")
    with open(written) as stream:
        text = stream.read()
    with open(arguments.out, "w") as stream:
        stream.write(f"# {os.environ['LEVEL']} constraints in {arguments.mode} mode, generated by {SCRIPT} from the\n")
        stream.write("# level's SDC on its final database and sign-off parasitics. Do not edit.\n")
        stream.write("set_units -time ps -capacitance fF\n")
        stream.write(text)
    os.remove(written)
    print(f"flow> wrote {arguments.out}", flush=True)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    # Check and collect share the folder's file list
    for name in ("check", "collect"):
        command = commands.add_parser(name)
        command.add_argument("--folder", required=True, help="hand-off folder")
        command.add_argument("--closure", default="frozen", help="frozen, eco or warp_stall")
        command.add_argument("--level", default="")
        command.add_argument("--file", nargs=3, action="append", default=[], metavar=("NAME", "SOURCE", "TARGET"),
                             help="a file of the hand-off, its source and the make target that writes it")
        command.add_argument("--need", nargs=2, action="append", default=[], metavar=("SOURCE", "TARGET"),
                             help="an input that is not handed off")
        command.add_argument("--kit-update", nargs=2, metavar=("FOLDER", "TARGET"),
                             help="the updated kit, whose written files are listed")
        command.add_argument("--signoff", nargs=2, metavar=("REPORT", "TARGET"),
                             help="the sign-off report whose parasitics are handed off")

    command = commands.add_parser("sdc")
    command.add_argument("--mode", required=True)
    command.add_argument("--odb", required=True)
    command.add_argument("--spef", nargs=2, action="append", default=[], metavar=("CORNER", "PATH"))
    command.add_argument("--out", required=True)

    arguments = parser.parse_args()
    try:
        if arguments.command == "check":
            check_inputs(arguments)
        elif arguments.command == "collect":
            collect(arguments)
        else:
            write_sdc(arguments)
    except (HandoffError, OSError) as error:
        prefix = "Error: handoff" if arguments.command == "sdc" else "handoff: error"
        print(f"{prefix}: {error}", flush=True)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
