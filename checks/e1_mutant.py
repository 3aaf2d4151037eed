import argparse
import json
import os
import pathlib
import re
import shutil
import signal
import subprocess
import sys

HERE = pathlib.Path(__file__).resolve().parent
TOP = "grd_top"
# The kernel, the lanes and the y weighting hold no valid of the spine, and the banks are macros.
BOXES = ("grd_kernel", "grd_slice_lane", "grd_slice_yweight", "fakeram7_256x32")
ASSIGN = re.compile(r"^\s*assign\s+(\w+)\s*=\s*(.+?);\s*$")
NAME = re.compile(r"\b[A-Za-z_]\w*\b")


def fail(message):
    print(f"mutant proof FAILED: {message}", flush=True)
    sys.exit(1)


def apply(patch, rtl, work):
    folder = work / patch.stem
    shutil.rmtree(folder, ignore_errors=True)
    shutil.copytree(rtl, folder / "rtl")
    with patch.open() as text:
        run = subprocess.run(["patch", "-p1", "-s", "--no-backup-if-mismatch", "-d", str(folder)], stdin=text,
                             capture_output=True, text=True)
    if run.returncode:
        fail(f"{patch} does not apply: {run.stdout.strip()} {run.stderr.strip()}")
    return folder


def changed_assign(rtl, mutant, patch):
    # A mutant is one assign of one module with another right-hand side, and nothing else.
    if sorted(f.name for f in rtl.glob("*.sv")) != sorted(f.name for f in mutant.glob("*.sv")):
        fail(f"{patch} adds or removes a file")
    changes = []
    for reference in sorted(rtl.glob("*.sv")):
        old = reference.read_text().splitlines()
        new = (mutant / reference.name).read_text().splitlines()
        if len(old) != len(new):
            fail(f"{patch} adds or removes lines in {reference.name}")
        changes += [(reference, a, b) for a, b in zip(old, new) if a != b]
    if len(changes) != 1:
        fail(f"{patch} changes {len(changes)} lines, where a mutant changes one")
    reference, old, new = changes[0]
    old_match, new_match = ASSIGN.match(old), ASSIGN.match(new)
    if not (old_match and new_match and old_match.group(1) == new_match.group(1)):
        fail(f"{patch} changes a line that is no assign: {old.strip()}")
    module = re.search(r"^module\s+(\w+)", reference.read_text(), re.M).group(1)
    return reference, module, old_match.group(1), old_match.group(2), new_match.group(2)


def node_module(rtl, reference, module, old, new):
    # The node's two right-hand sides, read through the module's instance in the top, must agree
    # in every cycle from the third clk edge of the reset on, once the core's valids are cleared.
    instances = re.findall(rf"^\s*{module}\s+(\w+)\s*\(", (rtl / f"{TOP}.sv").read_text(), re.M)
    if len(instances) != 1:
        fail(f"{module} has {len(instances)} instances in {TOP}, where the proof reads one")
    instance = instances[0]
    text = reference.read_text()
    ports = []
    for name in sorted(set(NAME.findall(old)) | set(NAME.findall(new))):
        declared = re.search(rf"logic\s+(signed\s+)?(\[[^\]]+\])?\s*{name}\b", text)
        if not declared:
            fail(f"{name} of the node is no logic of {module}")
        ports.append((name, f"{declared.group(1) or ''}{declared.group(2) or ''}"))
    declarations = "".join(f",\n  input logic {width + ' ' if width else ''}{name}" for name, width in ports)
    connections = "".join(f", .{name}({instance}.{name})" for name, _ in ports)
    return f"""module e1_mutant_node
  import grd_pkg::*;
(
  input logic clk,
  input logic rst_n{declarations}
);
  logic [1:0] reset_edges = '0;
  always @(posedge clk) if (!rst_n && reset_edges < 2'd3) reset_edges <= reset_edges + 2'd1;
  always @* if (reset_edges == 2'd3) assert (({old}) == ({new}));
endmodule

bind {TOP} e1_mutant_node u_mutant_node (.clk(clk), .rst_n(rst_n){connections});
""", instance


def prove(folder, args, sources):
    template = (HERE / "e1_mutant.sby").read_text()
    fields = {
        "TIMEOUT": str(args.timeout),
        "BOXES": " ".join(f"--blackboxed-module {box}" for box in BOXES),
        "SOURCES": " ".join(str(source) for source in sources),
        "ENV": str(HERE / "e1_mutant_env.sv"),
    }
    (folder / "e1_mutant.sby").write_text(re.sub(r"@([A-Z]+)@", lambda m: fields[m.group(1)], template))
    shutil.rmtree(folder / "e1_mutant", ignore_errors=True)
    run = subprocess.Popen(["sby", "-f", "e1_mutant.sby"], cwd=folder, stdout=subprocess.PIPE,
                           stderr=subprocess.STDOUT, text=True, start_new_session=True)
    try:
        output, _ = run.communicate(timeout=args.timeout + 120)
    except subprocess.TimeoutExpired:
        output = None
    # Whatever sby left running, or all of it when it did not stop in time: its process group.
    try:
        os.killpg(run.pid, signal.SIGKILL)
    except ProcessLookupError:
        pass
    if output is None:
        output, _ = run.communicate()
    (folder / "e1_mutant.log").write_text(output)
    done = re.search(r"DONE \((\w+), rc=(\d+)\)", output)
    elapsed = re.search(r"summary: Elapsed clock time \[H:MM:SS \(secs\)\]: \S+ \((\d+)\)", output)
    seconds = f"{elapsed.group(1)} s" if elapsed else "no time"
    if done and done.groups() == ("PASS", "0") and "engine_0 (abc pdr) returned PASS" in output:
        return "proved", seconds
    if done and done.group(1) == "FAIL":
        traces = sorted((folder / "e1_mutant").glob("engine_*/trace*.vcd"))
        return f"differs, counterexample in {traces[0] if traces else folder / 'e1_mutant.log'}", seconds
    return f"no answer ({done.group(1) if done else 'no status'}), see {folder / 'e1_mutant.log'}", seconds


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", type=pathlib.Path, required=True, help="the E1 top's design file")
    parser.add_argument("--rtl", type=pathlib.Path, required=True, help="folder of the E1 RTL")
    parser.add_argument("--models", type=pathlib.Path, required=True, help="folder of the macro models")
    parser.add_argument("--cells", type=pathlib.Path, required=True, help="folder of the clock gate cell's model")
    parser.add_argument("--work", type=pathlib.Path, required=True)
    parser.add_argument("--timeout", type=int, default=600, help="seconds for one proof")
    parser.add_argument("--expect-difference", action="store_true", help="each mutant must be refuted")
    parser.add_argument("patches", type=pathlib.Path, nargs="+")
    args = parser.parse_args()

    rtl = args.rtl.resolve()
    names = [pathlib.Path(f).name for f in json.loads(args.design.read_text())["files"]]
    sources = [rtl / name for name in names] + sorted(args.models.resolve().glob("*.sv")) + \
        sorted(args.cells.resolve().glob("*.sv"))
    missing = [str(s) for s in sources if not s.is_file()] + [str(p) for p in args.patches if not p.is_file()]
    if missing:
        fail(f"{', '.join(missing)} missing")
    if shutil.which("sby") is None:
        fail("sby is not installed")
    work = args.work.resolve()
    work.mkdir(parents=True, exist_ok=True)

    wrong = 0
    for patch in args.patches:
        folder = apply(patch.resolve(), rtl, work)
        reference, module, target, old, new = changed_assign(rtl, folder / "rtl", patch)
        node, instance = node_module(rtl, reference, module, old, new)
        (folder / "e1_mutant_node.sv").write_text(node)
        verdict, seconds = prove(folder, args, sources)
        print(f"{patch.stem}: {instance}.{target} = {new} in place of {old}: {verdict}, {seconds}", flush=True)
        wanted = "differs" if args.expect_difference else "proved"
        wrong += not verdict.startswith(wanted)

    count = f"{len(args.patches)} mutant{'s' if len(args.patches) > 1 else ''}"
    if wrong:
        outcome = "refuted" if args.expect_difference else "proved"
        fail(f"{wrong} of {count} not {outcome}")
    if args.expect_difference:
        print(f"mutant proof self-test passed: {count} refuted")
    else:
        print(f"mutant proof passed: {count} equal to the E1 RTL")


if __name__ == "__main__":
    main()
