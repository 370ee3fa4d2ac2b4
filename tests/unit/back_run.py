"""Build and run the back-end unit testbenches.

By default each testbench is built with Verilator. With --command (or the
environment variable SIMULATOR_COMMAND) the template is run instead, with
{files} replaced by a file list, {top} by the testbench and {seed} by the
seed; it runs in the vector directory and must exit 0 only on a pass.
"""
import argparse
import os
import pathlib
import subprocess
import sys
import unittest

ROOT = pathlib.Path(__file__).resolve().parents[2]
UNIT = ROOT / 'tests' / 'unit'
RAM_MODEL = ROOT / 'tb' / 'models' / 'sky130_sram_1kbyte_1rw1r_32x256_8.v'
GATE_MODEL = ROOT / 'tb' / 'models' / 'sky130_fd_sc_hd__sdlclkp_1.v'

PHASE = ['rtl/mde_phase_cordic.sv', 'rtl/mde_phase_divider.sv',
         'rtl/mde_phase.sv']
EVM = ['rtl/mde_sram_256x32.sv', 'rtl/mde_evm.sv']

BENCHES = {
    'back_phase': PHASE,
    'back_rotator': ['rtl/mde_rotator.sv'],
    'back_evm': EVM,
    'back_egress': ['rtl/mde_egress.sv'],
    'back_regs': ['rtl/mde_regs.sv'],
    'back_chain': PHASE + ['rtl/mde_rotator.sv'] + EVM + ['rtl/mde_egress.sv', 'rtl/mde_back.sv'],
}


def sources(bench):
    files = [ROOT / 'rtl' / 'mde_pkg.sv'] + [ROOT / f for f in BENCHES[bench]]
    if 'rtl/mde_evm.sv' in BENCHES[bench]:
        files.append(RAM_MODEL)
    if bench != 'back_regs':
        files += [ROOT / 'rtl' / 'mde_clock_gate.sv', GATE_MODEL]
    files.append(UNIT / f'{bench}_tb.sv')
    return files


def run(command, directory, log):
    with open(log, 'w') as f:
        result = subprocess.run(command, cwd=directory, stdout=f, stderr=subprocess.STDOUT, timeout=600)
    return result.returncode


def verilator(bench, build, vectors, seed):
    objects = build / bench
    compile_log = build / f'{bench}.build.log'
    command = ['verilator', '--binary', '--timing', '-j', '2', '--timescale', '1ns/1ps', '-Wno-fatal', '-Wno-lint', '-Wno-style',
               '--top-module', f'{bench}_tb', '-Mdir', str(objects), '-o', bench] + [str(f) for f in sources(bench)]
    if run(command, ROOT, compile_log) != 0:
        return compile_log, 1
    log = build / f'{bench}.log'
    return log, run([str(objects / bench), f'+verilator+seed+{seed}'], vectors, log)


def template(bench, build, vectors, seed, text):
    file_list = build / f'{bench}.f'
    file_list.write_text(''.join(f'{f}\n' for f in sources(bench)))
    command = text.format(files=file_list, top=f'{bench}_tb', seed=seed)
    log = build / f'{bench}.log'
    return log, run(command.split(), vectors, log)


def model_tests():
    sys.path[:0] = [str(ROOT), str(UNIT)]
    suite = unittest.defaultTestLoader.loadTestsFromName('back_models')
    result = unittest.TextTestRunner(stream=sys.stdout, verbosity=1).run(suite)
    return result.testsRun > 0 and result.wasSuccessful()


def main():
    parser = argparse.ArgumentParser(description='run the back-end unit testbenches')
    parser.add_argument('benches', nargs='*', default=list(BENCHES))
    parser.add_argument('--build', type=pathlib.Path, default=ROOT / 'build' / 'back')
    parser.add_argument('--seed', type=int, default=1)
    parser.add_argument('--command', default=os.environ.get('SIMULATOR_COMMAND'))
    arguments = parser.parse_args()

    for bench in arguments.benches:
        if bench not in BENCHES:
            parser.error(f'unknown testbench {bench}')
    build = arguments.build.resolve()
    vectors = build / 'vectors'
    vectors.mkdir(parents=True, exist_ok=True)
    subprocess.run([sys.executable, str(UNIT / 'back_vectors.py'), str(vectors), '--seed', str(arguments.seed)], check=True)

    passed = 0
    failed = 0
    if model_tests():
        passed += 1
    else:
        print('FAIL back_models')
        failed += 1
    for bench in arguments.benches:
        if arguments.command:
            log, code = template(bench, build, vectors, arguments.seed, arguments.command)
        else:
            log, code = verilator(bench, build, vectors, arguments.seed)
        text = log.read_text(errors='replace')
        if code == 0 and f'{bench}: PASS' in text:
            passed += 1
            print(next(line for line in text.splitlines() if f'{bench}: PASS' in line))
        else:
            failed += 1
            print(f'FAIL {bench} (exit {code}), see {log}')
            print('\n'.join(text.splitlines()[-15:]))
    print(f'{passed} passed, {failed} failed')
    return 1 if failed else 0


if __name__ == '__main__':
    sys.exit(main())
