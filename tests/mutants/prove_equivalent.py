#!/usr/bin/env python3

import argparse
import os
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))

CTB_LOW_BITS = ['wr_ctb_gold[1] == wr_ctb_mutant[1]', 'wr_ctb_gold[0][2:0] == wr_ctb_mutant[0][2:0]']

# The filter's own assertion becomes an assumption, sampled in the low phase as
# a clock edge would sample it.
LINE_ASSERTION = """    assert property (@(posedge clk) disable iff (rst || !rst_port_n)
                     !(stage_valid[LINE_STAGE] && control[LINE_STAGE-1][26] && second_half));"""
LINE_ASSUMPTION = """    always_comb begin
      if (!clk && !rst && rst_port_n) begin
        assume (!(stage_valid[LINE_STAGE] && control[LINE_STAGE-1][26] && second_half));
      end
    end"""

PROOFS = {
    'pending_lane': {
        'module': 'sb_vfilter',
        'units': ['sb_clock_gate', 'sb_readback_buffer', 'sb_skid_buffer', 'sb_luma_decision', 'sb_luma_line',
                  'sb_chroma_line'],
        'mutation': [('      job_lane_0 <= pending_lane;', "      job_lane_0 <= pending_lane ^ 26'h0004000;")],
        'skip': ['wr_ctb'],
        'extra': CTB_LOW_BITS,
        'bad': {
            'bit 3 of wr_ctb compared': {'skip': [], 'extra': []},
            'held blocks kept in pending_lane': {
                'both': [('    .enable  (consume && hold_pending),', '    .enable  (consume && !block_even),')]},
        },
    },
    'head_luma': {
        'module': 'sb_hfilter',
        'units': ['sb_clock_gate', 'sb_delay_line', 'sb_beta_tc', 'sb_luma_decision', 'sb_luma_line',
                  'sb_chroma_line', 'sb_group_reader', 'sb_window_walk'],
        'mutation': [("    filter_chroma = head_pair && !head_luma && (head_bs == 2'd2);",
                      "    filter_chroma = head_pair && (head_bs == 2'd2);")],
        'assertions': True,
        'base': [(LINE_ASSERTION, LINE_ASSUMPTION)],
        'skip': ['out_data'],
        'extra': ['!out_valid_gold || out_data_gold == out_data_mutant'],
        'bad': {
            'line slots back to back allowed': {'base': [(LINE_ASSERTION, '')]},
            'out_data compared while out_valid is low': {'skip': [], 'extra': []},
        },
    },
}

SCRIPT = """read_verilog -formal -sv {root}/tb/sim/icg_model.sv
read_slang --ignore-timing {ignore} -G LINES=2 --top {module} --top {module}_mutant {units} gold.sv mutant.sv
read_verilog -formal -sv miter.sv
prep -top miter
setundef -init -zero
flatten
memory_nordff
clk2fflogic
opt_clean
setundef -undriven -anyseq
opt -full
techmap
opt -fast
memory_map
simplemap
dffunmap
aigmap
opt_clean
write_aiger -I -B -zinit -no-startoffset miter.aig
"""


def read_ports(text, module):
    head = text[text.index('module ' + module):]
    head = head[:head.index(');')]
    return re.findall(r'^\s*(input|output)\s+logic\s*((?:\[[^\]]+\])*)\s*(\w+)', head, re.M)


def substitute(text, pairs):
    for old, new in pairs:
        if text.count(old) != 1:
            sys.exit('not found exactly once: ' + old.strip())
        text = text.replace(old, new)
    return text


def write_miter(module, ports, skip, extra, path):
    free = [p for p in ports if p[0] == 'input' and p[2] not in ('clk', 'rst', 'scan_en')]
    lines = ['module miter (']
    lines.append(',\n'.join('  input logic %s %s' % (p[1], p[2]) for p in free))
    lines.append(');')
    lines.append("  reg clk = 1'b0;")
    lines.append('  always @($global_clock) clk <= !clk;')
    lines.append("  reg rst = 1'b1;")
    lines.append('  always @(posedge clk) rst <= !rst_port_n;')
    lines.append("  wire scan_en = 1'b0;")
    for direction, width, name in ports:
        if direction == 'output':
            lines.append('  wire %s %s_gold, %s_mutant;' % (width, name, name))
    for side, instance in (('gold', module), ('mutant', module + '_mutant')):
        connections = ', '.join('.%s(%s%s)' % (p[2], p[2], '_' + side if p[0] == 'output' else '') for p in ports)
        lines.append('  %s u_%s (%s);' % (instance, side, connections))
    lines.append('  always @* begin')
    for direction, width, name in ports:
        if direction == 'output' and name not in skip:
            lines.append('    assert (%s_gold == %s_mutant);' % (name, name))
    for check in extra:
        lines.append('    assert (%s);' % check)
    lines.append('  end')
    lines.append('endmodule')
    with open(path, 'w') as handle:
        handle.write('\n'.join(lines) + '\n')


def run(proof, folder, both, skip, extra):
    module = proof['module']
    os.makedirs(folder, exist_ok=True)
    with open(os.path.join(ROOT, 'rtl', module + '.sv')) as handle:
        source = handle.read()
    gold = substitute(source, both)
    mutant = substitute(gold, proof['mutation']).replace('module %s ' % module, 'module %s_mutant ' % module, 1)
    with open(os.path.join(folder, 'gold.sv'), 'w') as handle:
        handle.write(gold)
    with open(os.path.join(folder, 'mutant.sv'), 'w') as handle:
        handle.write(mutant)
    write_miter(module, read_ports(source, module), skip, extra, os.path.join(folder, 'miter.sv'))
    units = ' '.join(os.path.join(ROOT, 'rtl', unit + '.sv') for unit in proof['units'])
    with open(os.path.join(folder, 'miter.ys'), 'w') as handle:
        ignore = '' if proof.get('assertions') else '--ignore-assertions'
        handle.write(SCRIPT.format(root=ROOT, module=module, units=units, ignore=ignore))
    subprocess.run(['yosys', '-q', '-l', 'yosys.log', '-s', 'miter.ys'], cwd=folder, check=True,
                   stdout=subprocess.DEVNULL, stderr=subprocess.DEVNULL)

    # signal correspondence merges the register pairs that agree, so that the search sees only the rest
    command = 'read_aiger miter.aig; fold; strash; scorr; pdr'
    with open(os.path.join(folder, 'abc.log'), 'w') as log:
        subprocess.run(['yosys-abc', '-c', command], cwd=folder, stdout=log, stderr=subprocess.STDOUT,
                       timeout=1800)
    with open(os.path.join(folder, 'abc.log')) as handle:
        text = handle.read()
    if 'Property proved' in text:
        return 'proved', ''
    found = re.search(r'Output (\d+) of miter "miter" was asserted in frame (\d+)', text)
    if found:
        checks = ['%s_gold == %s_mutant' % (p[2], p[2]) for p in read_ports(source, module)
                  if p[0] == 'output' and p[2] not in skip] + extra
        return 'fails', 'on %s at step %s' % (checks[int(found.group(1))], found.group(2))
    return 'undecided', ''


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('names', nargs='*', default=sorted(PROOFS))
    parser.add_argument('--out', default=os.path.join(ROOT, 'build', 'mutant_proofs'))
    args = parser.parse_args()
    failures = 0
    for name in args.names:
        proof = PROOFS[name]
        base = proof.get('base', [])
        result, where = run(proof, os.path.join(args.out, name), base, proof['skip'], proof['extra'])
        print('%s in %s: %s %s' % (name, proof['module'], result, where), flush=True)
        failures += result != 'proved'
        for label, bad in proof['bad'].items():
            folder = os.path.join(args.out, name + '_' + label.replace(' ', '_'))
            both = bad.get('base', base) + bad.get('both', [])
            result, where = run(proof, folder, both, bad.get('skip', proof['skip']),
                                bad.get('extra', proof['extra']))
            print('%s in %s, %s: %s %s' % (name, proof['module'], label, result, where), flush=True)
            failures += result != 'fails'
    print('PROOFS PASS' if failures == 0 else 'PROOFS FAIL')
    return 1 if failures else 0


if __name__ == '__main__':
    sys.exit(main())
