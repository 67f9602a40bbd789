#!/usr/bin/env python3
"""Bounded check of a survivor patch against the RTL, from reset, with Yosys and SymbiYosys."""

import argparse
import json
import pathlib
import re
import shutil
import subprocess
import sys

RESET_STEPS = 5
GATE_MODEL = pathlib.Path(__file__).resolve().parent / 'survivor_clock_gate.v'


def build_miter(folder, work):
    lines = []
    for side, name in (('golden', 'gold'), ('changed', 'gate')):
        sources = sorted((folder / side / 'rtl').glob('*.sv')) + [folder / side / 'survivor_proof.sv', GATE_MODEL]
        lines += [f'read_slang {" ".join(str(path) for path in sources)} --top survivor_proof',
                  'hierarchy -top survivor_proof', 'proc', 'flatten', 'opt_clean',
                  f'rename survivor_proof {name}', f'design -stash {name}']
    lines += ['design -copy-from gold -as gold gold', 'design -copy-from gate -as gate gate',
              'miter -equiv -flatten -make_outputs -ignore_gold_x gold gate miter', 'hierarchy -top miter',
              f'write_rtlil {work / "miter.il"}', f'write_json {work / "miter.json"}']
    (work / 'miter.ys').write_text('\n'.join(lines) + '\n')
    with open(work / 'miter.log', 'w') as log:
        subprocess.run(['yosys', '-q', '-s', str(work / 'miter.ys')], stdout=log, stderr=subprocess.STDOUT, check=True)


# The clock toggles in every step, so a clock cycle is two steps. The other inputs change only while the clock is
# low, as the block's registers drive them. The reset is held for the first two rising edges.
def write_top(work):
    ports = json.loads((work / 'miter.json').read_text())['modules']['miter']['ports']
    inputs = [(name, len(info['bits'])) for name, info in ports.items() if info['direction'] == 'input']
    held = [name for name, _ in inputs if name not in ('in_clk', 'in_rst_core_n')]
    held_width = sum(width for name, width in inputs if name in held)
    lines = ['module survivor_check;', '  (* gclk *) wire global_clock;', '']
    lines += [f'  (* anyseq *) wire [{width - 1}:0] {name};' for name, width in inputs]
    lines += ['  wire trigger;', '', '  miter u_miter (']
    lines += [f'    .{name} ({name}),' for name, _ in inputs]
    lines += ['    .trigger (trigger)', '  );', '',
              f'  wire [{held_width - 1}:0] held = {{{", ".join(held)}}};',
              f'  reg  [{held_width - 1}:0] held_last;',
              "  reg        clk_last = 1'b1;",
              "  reg  [7:0] step = 8'd0;", '',
              '  always @(posedge global_clock) begin',
              '    clk_last  <= in_clk;',
              '    held_last <= held;',
              "    if (step != 8'd255)",
              "      step <= step + 8'd1;",
              '  end', '',
              '  always @* begin',
              '    assume (in_clk != clk_last);',
              "    if (in_clk && step != 8'd0)",
              '      assume (held == held_last);',
              f"    if (step < 8'd{RESET_STEPS})",
              '      assume (!in_rst_core_n);',
              '    else',
              '      assert (!trigger);',
              '  end', '', 'endmodule']
    (work / 'top.sv').write_text('\n'.join(lines) + '\n')


def write_job(work, depth, engine):
    mode, engine_line = ('prove', 'abc pdr') if engine == 'pdr' else ('bmc', 'abc bmc3')
    depth_line = '' if engine == 'pdr' else f'depth {depth}\n'
    # Registers without a reset power up at 0 in both copies, so that those loaded before use start alike.
    (work / 'check.sby').write_text(f"""[options]
mode {mode}
{depth_line}multiclock on

[engines]
{engine_line}

[script]
read_rtlil miter.il
read_verilog -formal top.sv
prep -top survivor_check
setundef -zero -init

[files]
{work / 'miter.il'}
{work / 'top.sv'}
""")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('folder', type=pathlib.Path, help='folder with golden/ and changed/, each a wrapper and rtl/')
    parser.add_argument('--depth', type=int, default=26, help='steps checked, two to a clock cycle')
    parser.add_argument('--engine', choices=('bmc', 'pdr'), default='bmc')
    parser.add_argument('--timeout', type=int, default=1800)
    args = parser.parse_args()

    folder = args.folder.resolve()
    for side in ('golden', 'changed'):
        if not (folder / side / 'survivor_proof.sv').is_file():
            print(f'survivor check: no wrapper in {folder / side}')
            return 2
    work = folder / f'bounded-{args.engine}'
    shutil.rmtree(work, ignore_errors=True)
    work.mkdir()
    try:
        build_miter(folder, work)
    except subprocess.CalledProcessError:
        print(f'survivor check: the miter did not build, see {work / "miter.log"}')
        return 2
    write_top(work)
    write_job(work, args.depth, args.engine)

    # Stop the run with SIGTERM, since SymbiYosys ends its solvers only then.
    run = subprocess.Popen(['sby', '-f', '-d', str(work / 'run'), str(work / 'check.sby')], stdout=subprocess.PIPE,
                           stderr=subprocess.STDOUT, text=True)
    try:
        log, _ = run.communicate(timeout=args.timeout)
    except subprocess.TimeoutExpired:
        run.terminate()
        log, _ = run.communicate()
        run = None
    (work / 'run.log').write_text(log)
    status = re.search(r'DONE \((PASS|FAIL|UNKNOWN|ERROR|TIMEOUT), rc=(\d+)\)', log)
    failed = re.search(r'failed assertion .* step (\d+)', log)
    if run is None:
        print(f'survivor check: no verdict within {args.timeout} s')
        return 2
    if status is None:
        print(f'survivor check: no verdict in {work / "run.log"}')
        return 2
    if status.group(1) == 'PASS' and run.returncode == 0:
        if args.engine == 'pdr':
            print('survivor check: PASS, unbounded from reset (pdr)')
        else:
            print(f'survivor check: PASS, bounded: no difference in {args.depth} steps, '
                  f'{args.depth // 2} clock cycles from power-up with the first two under reset')
        return 0
    if status.group(1) == 'FAIL' and failed:
        print(f'survivor check: FAIL, the outputs differ in step {failed.group(1)}')
        return 1
    print(f'survivor check: {status.group(1)}, no verdict')
    return 2


if __name__ == '__main__':
    sys.exit(main())
