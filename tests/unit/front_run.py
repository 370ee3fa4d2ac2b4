"""Build and run the front-end unit testbenches.

Each testbench is built with Verilator by default. With --command (or the
environment variable SIMULATOR_COMMAND) that template is run instead, with
{files} replaced by a file list, {top} by the testbench and {seed} by the
seed; it runs in the vector directory and must exit 0 only on a pass. A
bench passes only when its log holds its PASS line and no FAIL line. The
reset bench needs a four-state simulator, so it runs only when named, with
such a command, and fails under a two-state one.
"""
import argparse
import os
import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
UNIT = ROOT / "tests" / "unit"
BUILD = ROOT / "build" / "front"

MODELS = [ROOT / "tb" / "models" / name for name in (
    "sky130_sram_1kbyte_1rw1r_32x256_8.v",
    "sky130_sram_2kbyte_1rw1r_32x512_8.v",
    "sky130_fd_sc_hd__sdlclkp_1.v",
)]

COMMON = ["mde_pkg.sv", "mde_clock_gate.sv", "mde_sram_256x32.sv", "mde_sram_512x32.sv"]
FFT = ["mde_fft_bf2i.sv", "mde_fft_bf2ii.sv", "mde_fft_delay.sv", "mde_fft_twiddle.sv", "mde_fft_twiddle16.sv", "mde_fft.sv"]

BENCHES = {
    "fft": FFT,
    "chest": ["mde_chest.sv"],
    "reorder": ["mde_reorder.sv"],
    "ingest": ["mde_ingest.sv"],
    "chain": ["mde_ingest.sv"] + FFT + ["mde_reorder.sv", "mde_chest.sv"],
    "reset": ["mde_ingest.sv"] + FFT + ["mde_reorder.sv", "mde_chest.sv"],
}
FOUR_STATE = ["reset"]


RTL = ROOT / "rtl"


def sources(bench):
    rtl = [RTL / name for name in COMMON + BENCHES[bench]]
    return rtl + MODELS + [UNIT / f"front_{bench}_tb.sv"]


def execute(command, directory, log):
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, cwd=directory, stdout=handle, stderr=subprocess.STDOUT, timeout=900)
        except subprocess.TimeoutExpired:
            handle.write("FAIL time-out\n")
            return 1
    return result.returncode


def verilator(bench, directory, seed):
    objects = directory / "obj_dir"
    build_log = directory / "build.log"
    command = [
        "verilator", "--binary", "--timing", "-j", "2", "--timescale", "1ns/1ps",
        "-Wno-fatal", "-Wno-lint", "-Wno-style",
        "--top-module", f"front_{bench}_tb", "--Mdir", str(objects), "-o", "simulation",
    ] + [str(path) for path in sources(bench)]
    if execute(command, ROOT, build_log) != 0:
        return build_log, 1
    log = directory / "simulation.log"
    return log, execute([str(objects / "simulation"), f"+verilator+seed+{seed}"], directory, log)


def template(bench, directory, seed, text):
    file_list = directory / "files.f"
    file_list.write_text("".join(f"{path}\n" for path in sources(bench)))
    log = directory / "simulation.log"
    command = text.format(files=file_list, top=f"front_{bench}_tb", seed=seed)
    return log, execute(["sh", "-c", command], directory, log)


def run(bench, seed, command):
    directory = BUILD / bench
    directory.mkdir(parents=True, exist_ok=True)
    generator = subprocess.run([sys.executable, str(UNIT / "front_vectors.py"), bench, str(directory), str(seed)])
    if generator.returncode != 0:
        print(f"FAIL front_{bench}: vector generation")
        return False
    if command:
        log, status = template(bench, directory, seed, command)
    else:
        log, status = verilator(bench, directory, seed)
    text = log.read_text(errors="replace")
    lines = [line.strip() for line in text.splitlines()]
    summary = [line for line in lines if line.startswith(f"front_{bench}:") or line.startswith("FAIL")]
    for line in summary[:20]:
        print(line)
    passed = status == 0 and f"PASS front_{bench}" in lines and not any(line.startswith("FAIL") for line in lines)
    if not passed:
        print(f"FAIL front_{bench}: see {log}")
    return passed


def main():
    global RTL
    parser = argparse.ArgumentParser()
    parser.add_argument("benches", nargs="*", default=[bench for bench in BENCHES if bench not in FOUR_STATE])
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--command", default=os.environ.get("SIMULATOR_COMMAND"))
    parser.add_argument("--rtl", type=pathlib.Path, default=RTL, help="RTL folder, such as a copy with a fault put in")
    arguments = parser.parse_args()
    RTL = arguments.rtl.resolve()
    passed = 0
    failed = 0
    for bench in arguments.benches:
        if run(bench, arguments.seed, arguments.command):
            passed += 1
        else:
            failed += 1
    print(f"{passed} passed, {failed} failed")
    sys.exit(0 if failed == 0 else 1)


if __name__ == "__main__":
    main()
