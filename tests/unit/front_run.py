import os
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.abspath(os.path.join(HERE, "..", ".."))
BUILD = os.path.join(ROOT, "build", "front")

sys.path.insert(0, HERE)

MODELS = [os.path.join(ROOT, "tb", "models", name) for name in (
    "sky130_sram_1kbyte_1rw1r_32x256_8.v",
    "sky130_sram_2kbyte_1rw1r_32x512_8.v",
    "sky130_fd_sc_hd__sdlclkp_1.v",
)]

COMMON = ["mde_pkg.sv", "mde_clock_gate.sv", "mde_sram_256x32.sv", "mde_sram_512x32.sv"]

BENCHES = {
    "fft": ["mde_fft_bf2i.sv", "mde_fft_bf2ii.sv", "mde_fft_delay.sv", "mde_fft_twiddle.sv", "mde_fft_twiddle16.sv", "mde_fft.sv"],
}


def sources(bench):
    rtl = [os.path.join(ROOT, "rtl", name) for name in COMMON + BENCHES[bench]]
    return rtl + MODELS + [os.path.join(HERE, f"front_{bench}_tb.sv")]


def run(bench, seed):
    directory = os.path.join(BUILD, bench)
    os.makedirs(directory, exist_ok=True)
    subprocess.run([sys.executable, os.path.join(HERE, "front_vectors.py"), bench, directory, str(seed)], check=True)
    with open(os.path.join(directory, "plusargs")) as handle:
        plusargs = handle.read().split()
    build = [
        "verilator", "--binary", "--timing", "-j", "2", "--top-module", f"front_{bench}_tb",
        "-Wno-fatal", "-Wno-TIMESCALEMOD", "-Wno-WIDTHEXPAND", "-Wno-LATCH", "-Wno-MULTIDRIVEN",
        "--Mdir", os.path.join(directory, "obj_dir"), "-o", "simulation",
    ] + sources(bench)
    result = subprocess.run(build, capture_output=True, text=True)
    if result.returncode != 0:
        print(result.stdout[-4000:] + result.stderr[-4000:])
        return False
    simulation = subprocess.run([os.path.join(directory, "obj_dir", "simulation"), f"+verilator+seed+{seed}"] + plusargs,
                                cwd=directory, capture_output=True, text=True, timeout=600)
    print(simulation.stdout.strip())
    if simulation.returncode != 0:
        print(simulation.stderr[-2000:])
        return False
    lines = simulation.stdout.splitlines()
    return any(line.strip() == f"PASS front_{bench}" for line in lines) and not any(line.startswith("FAIL") for line in lines)


def main():
    benches = sys.argv[1:] or list(BENCHES)
    passed = 0
    failed = 0
    for bench in benches:
        if run(bench, 1):
            passed += 1
        else:
            failed += 1
    print(f"{passed} passed, {failed} failed")
    sys.exit(0 if failed == 0 else 1)


if __name__ == "__main__":
    main()
