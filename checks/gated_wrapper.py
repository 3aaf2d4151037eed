import argparse
import os
import pathlib
import re
import shutil
import signal
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

KINDS = {
    "grd_sram_256x32": dict(harness="gated_wrapper_sram_256x32", model="fakeram7_256x32",
                            stimulus=42, data=32, gates=1,
                            pulses="the macro clock rises only with ce or test_mode"),
    "grd_sram_64x256": dict(harness="gated_wrapper_sram_64x256", model="fakeram7_64x256",
                            stimulus=264, data=256, gates=1,
                            pulses="the macro clock rises only with ce or test_mode"),
    "grd_rf_64x64": dict(harness="gated_wrapper_rf_64x64", model="fakeregfile_64x64",
                         stimulus=78, data=64, gates=2,
                         pulses="wclk rises only with we or test_mode, rclk only with re or test_mode"),
    # F0's bank has no ungated wrapper of its own: its reference and its macro's model are the
    # 256x32 ones two bits wider, so the proof judges the gate and nothing of the power-up state.
    "grd_sram_256x34": dict(harness="gated_wrapper_sram_256x34", model="fakeram7_256x34",
                            stimulus=44, data=34, gates=1, widened_from="grd_sram_256x32",
                            pulses="the macro clock rises only with ce or test_mode"),
}
DEFAULT_KINDS = ("grd_sram_256x32", "grd_sram_64x256", "grd_rf_64x64")
TASKS = ("equal", "pulses")
WIDER = {"ce": "we", "we": "re", "re": "we"}
GATE_FILE = "grd_clock_gate.sv"
CELL_MODEL = "ICGx1_ASAP7_75t_R.sv"
HERE = pathlib.Path(__file__).resolve().parent


def two_bits_wider(text):
    # A 256x32 wrapper or model as the 256x34 one: the names and every 32-bit word.
    return text.replace("256x32", "256x34").replace("[31:0]", "[33:0]")


def write_widened(d0, kind, out, kinds):
    # The D0 wrappers and their clock gate, with the first gate of one kind enabled by one more
    # input than its access: ce | we, or we | re for the register file's write clock.
    out.mkdir(parents=True, exist_ok=True)
    for name in [f"{k}.sv" for k in kinds] + [GATE_FILE]:
        shutil.copyfile(d0 / name, out / name)
    path = out / f"{kind}.sv"
    text = path.read_text()
    gate = re.search(r"(\.en\s*\()\s*(ce|we|re)\s*(\))", text)
    if not gate:
        sys.exit(f"gating check FAILED: {path} has no gate enabled by ce, we or re")
    wider = f"{gate.group(2)} | {WIDER[gate.group(2)]}"
    path.write_text(text[:gate.start()] + gate.group(1) + wider + gate.group(3) + text[gate.end():])
    print(f"{kind}'s clock gate enabled by {wider} in the copy")


def model_file(kind, args, work):
    spec = KINDS[kind]
    if "widened_from" in spec:
        return work / "widened" / f"{spec['model']}.sv"
    return args.models / f"{spec['model']}.sv"


def prepare(kind, args, work):
    spec = KINDS[kind]
    models = [model_file(kind, args, work), args.cells / CELL_MODEL]
    template = (HERE / "gated_wrapper.sby").read_text()
    fields = {
        "DEPTH": str(args.depth),
        "TIMEOUT": str(args.timeout),
        "LIBMAP": str(work / "gated_wrapper.map"),
        "HARNESS_FILE": str(HERE / "gated_wrapper.sv"),
        "PROPS_FILE": str(HERE / "gated_wrapper_props.sv"),
        "MODELS": " ".join(str(m) for m in models),
        "HARNESS": spec["harness"],
        "GATES": str(spec["gates"]),
        "DEFINES": f"-DHARNESS={spec['harness']} -DSTIMULUS_W={spec['stimulus']} -DDATA_W={spec['data']} "
                   f"-DGATES={spec['gates']}",
    }
    text = re.sub(r"@([A-Z_]+)@", lambda m: fields[m.group(1)], template)
    (work / f"{kind}.sby").write_text(text)


def verdict_of(kind, task, args, work, returncode):
    # A task's verdict comes from its status file and its log together.
    folder = work / f"{kind}_{task}"
    log = folder / "logfile.txt"
    status = folder / "status"
    status = (status.read_text().split() or [""])[0] if status.exists() else ""
    text = log.read_text() if log.exists() else ""
    done = re.search(r"DONE \((\w+), rc=(\d+)\)", text)
    elapsed = re.search(r"summary: Elapsed clock time \[H:MM:SS \(secs\)\]: \S+ \((\d+)\)", text)
    seconds = f", {elapsed.group(1)} s" if elapsed else ""
    if status == "PASS" and done and done.groups() == ("PASS", "0") and "successful proof by k-induction" in text:
        return f"proved by {args.depth}-step induction{seconds}"
    if status == "FAIL":
        traces = sorted(folder.glob("engine_*/trace*.vcd"))
        return f"FAILED, counterexample in {traces[0] if traces else log}{seconds}"
    if status == "TIMEOUT" or "Reached TIMEOUT" in text:
        return f"FAILED, no answer within {args.timeout} s, see {log}"
    if status == "UNKNOWN":
        return f"FAILED, the induction did not close at depth {args.depth}, see {log}{seconds}"
    if returncode is None:
        return f"FAILED, no answer within {args.timeout + 120} s, see {work}/{kind}.log"
    return f"FAILED, the run ended with {status or 'no status'} (return code {returncode}), see {work}/{kind}.log"


def prove(kind, args, work):
    # Both tasks of a kind in one sby run, which keeps the status database of the kind to itself.
    for folder in [work / kind] + [work / f"{kind}_{task}" for task in TASKS]:
        shutil.rmtree(folder, ignore_errors=True)
    run = subprocess.Popen(["sby", "-f", f"{kind}.sby", *TASKS], cwd=work, stdout=subprocess.PIPE,
                           stderr=subprocess.STDOUT, text=True, start_new_session=True)
    try:
        output, _ = run.communicate(timeout=args.timeout + 120)
        returncode = run.returncode
    except subprocess.TimeoutExpired:
        output, returncode = None, None
    # Whatever sby left running, or all of it when it did not stop in time: its process group,
    # which this run started.
    try:
        os.killpg(run.pid, signal.SIGKILL)
    except ProcessLookupError:
        pass
    if output is None:
        output, _ = run.communicate()
    (work / f"{kind}.log").write_text(output)
    return [verdict_of(kind, task, args, work, returncode) for task in TASKS]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--c0", type=pathlib.Path, help="folder of the C0 wrappers (rtl/)")
    parser.add_argument("--d0", type=pathlib.Path, required=True, help="folder of the D0 wrappers")
    parser.add_argument("--models", type=pathlib.Path, help="folder of the macro models")
    parser.add_argument("--cells", type=pathlib.Path, help="folder of the clock gate cell's model")
    parser.add_argument("--work", type=pathlib.Path)
    parser.add_argument("--depth", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=240, help="seconds for one proof")
    parser.add_argument("--write-widened", nargs=2, metavar=("KIND", "OUT"))
    parser.add_argument("--kinds", nargs="+", default=list(DEFAULT_KINDS), help="the wrappers of the stepping")
    args = parser.parse_args()

    unknown = [k for k in args.kinds if k not in KINDS]
    if unknown:
        sys.exit(f"gating check FAILED: no wrapper kind {', '.join(unknown)}")
    kinds = args.kinds
    if args.write_widened:
        kind, out = args.write_widened
        if kind not in kinds:
            sys.exit(f"gating check FAILED: no wrapper kind {kind}")
        write_widened(args.d0, kind, pathlib.Path(out), kinds)
        return
    if not (args.c0 and args.models and args.cells and args.work):
        parser.error("--c0, --models, --cells and --work are needed for a proof")

    def reference(kind):
        return args.c0 / f"{KINDS[kind].get('widened_from', kind)}.sv"

    def model(kind):
        spec = KINDS[kind]
        return args.models / f"{spec['widened_from'].replace('grd_sram', 'fakeram7')}.sv" if "widened_from" in spec \
            else args.models / f"{spec['model']}.sv"

    sources = [reference(k) for k in kinds] + [args.d0 / f"{k}.sv" for k in kinds] + \
        [args.d0 / GATE_FILE, args.cells / CELL_MODEL] + [model(k) for k in kinds]
    missing = [str(s) for s in sources if not s.is_file()]
    if missing:
        sys.exit(f"gating check FAILED: {', '.join(missing)} missing")

    work = args.work.resolve()
    work.mkdir(parents=True, exist_ok=True)
    widened = work / "widened"
    widened.mkdir(exist_ok=True)
    for kind in kinds:
        if "widened_from" in KINDS[kind]:
            (widened / f"{kind}.sv").write_text(two_bits_wider(reference(kind).read_text()))
            (widened / f"{KINDS[kind]['model']}.sv").write_text(two_bits_wider(model(kind).read_text()))
    # Both steppings name their wrappers alike: each goes to its own library.
    c0 = ", ".join(str((widened / f"{k}.sv" if "widened_from" in KINDS[k] else reference(k)).resolve()) for k in kinds)
    d0 = ", ".join(str((args.d0 / name).resolve()) for name in [f"{k}.sv" for k in kinds] + [GATE_FILE])
    (work / "gated_wrapper.map").write_text(f"library c0 {c0};\nlibrary d0 {d0};\n")
    args.models = args.models.resolve()
    args.cells = args.cells.resolve()
    for kind in kinds:
        prepare(kind, args, work)

    with ThreadPoolExecutor(max_workers=len(kinds)) as pool:
        verdicts = dict(zip(kinds, pool.map(lambda kind: prove(kind, args, work), kinds)))
    failed = 0
    for kind, kind_verdicts in verdicts.items():
        for task, verdict in zip(TASKS, kind_verdicts):
            meaning = "rdata of D0 equals C0 in every cycle" if task == "equal" else KINDS[kind]["pulses"]
            print(f"{kind} {task} ({meaning}): {verdict}")
            failed += verdict.startswith("FAILED")
    proofs = len(kinds) * len(TASKS)
    if failed:
        print(f"gating check FAILED: {failed} of {proofs} proofs", flush=True)
        sys.exit(1)
    print(f"gating check passed: {proofs} proofs")


if __name__ == "__main__":
    main()
