#!/usr/bin/env python3
"""Replay a +trace run of the testbench through the reference model and compare every operand set.

Usage:
  model_check.py [--seed N]                 build the bench under build/model/ and run +test=random
  model_check.py --bench PATH [--seed N]    run an already built bench binary
  model_check.py --trace FILE               check a saved trace ('-' for standard input)

--build DIR builds the bench there instead, and --test NAME traces another run of the bench.

Every epoch is also replayed edge by edge through the cycle model, with the trace's requests and
writes offered at the edges the bench had them accepted. Each acceptance must find the model's
ready high, and each set must leave at the edge the model predicts. The bench's TRACE Y lines give
wb_ready and req_ready as sampled for every edge outside a core reset, and both must equal the
model's ready registers at that edge. A trace from the bench (one with a BENCH line) must have
them. The model's own traces have none, so their readies are not compared.

--corrupt-output N flips bit 0 of operand 0 in the Nth O line (1 = first, -1 = last), in the
first lane whose expected value is fully known there (or in a later O line if it has none), to
show that the check fails on a bad trace. --corrupt-edge N moves the Nth O line one edge later.
--corrupt-ready N flips wb_ready in the Nth Y line.
--write-decode picks the model's write hold decode ('pins' is the earlier RTL), and --age-limit
the model's write age limit (0 is the release 1.0 arbiter).
Exit status: 0 when every set and ready matches, 1 on a mismatch, 2 when the trace cannot be produced or parsed.
"""

import argparse
import json
import os
import shutil
import subprocess
import sys
from collections import deque

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, 'model'))

import vesoul_rf_model as model  # noqa: E402

FIELDS = {'R': 8, 'W': 5, 'O': 6, 'Y': 3}


class TraceError(Exception):
    pass


def parse(lines, ready_required=False):
    events = []
    for number, line in enumerate(lines, 1):
        line = line.strip()
        if not line.startswith('TRACE'):
            continue
        words = line.split()
        if len(words) < 2 or words[1] not in FIELDS or len(words) - 2 != FIELDS[words[1]]:
            raise TraceError('line %d: cannot parse: %s' % (number, line[:120]))
        try:
            edge = int(words[2])
            values = [int(word, 16) for word in words[3:]]
        except ValueError:
            raise TraceError('line %d: bad number: %s' % (number, line[:120]))
        if words[1] == 'Y' and max(values) > 1:
            raise TraceError('line %d: ready is not 0 or 1: %s' % (number, line[:120]))
        events.append((words[1], edge, values, number))
    if not any(kind == 'O' for kind, _, _, _ in events):
        raise TraceError('no TRACE O line in the trace')
    if ready_required and not any(kind == 'Y' for kind, _, _, _ in events):
        raise TraceError('no TRACE Y line in a trace from the bench')
    return events


def corrupt_target(events, which, kind='O'):
    lines = [event[3] for event in events if event[0] == kind]
    if not -len(lines) <= which <= len(lines):
        raise TraceError('no TRACE %s line %d to corrupt, the trace has %d' % (kind, which, len(lines)))
    return lines[which - 1 if which > 0 else which]


def split_epochs(events):
    """A core reset restarts the edge count, so an edge well below the largest seen starts a new epoch."""
    epochs = [[]]
    largest = -1
    for event in events:
        if epochs[-1] and event[1] + 2 < largest:
            epochs.append([])
            largest = -1
        epochs[-1].append(event)
        largest = max(largest, event[1])
    return epochs


def check(events, limit=10, corrupt_line=None):
    registers = model.RegisterFile()
    outputs = model.OperandOutput()
    errors = []
    sets = 0
    unknown_halves = 0
    epochs = split_epochs(events)

    # edge order, requests before writes, outputs after both
    order = {'R': 0, 'W': 1, 'O': 2, 'Y': 3}
    for epoch_number, epoch in enumerate(epochs):
        pending = deque()
        writes = []
        confirmed = {}
        for kind, edge, values, number in sorted(epoch, key=lambda event: (event[1], order[event[0]], event[3])):
            if kind == 'Y':
                continue
            if kind == 'R':
                warp, src0, src1, src2, swizzle, lane_mask, tag = values
                if warp >= model.WARPS or max(src0, src1, src2) >= model.REGISTERS:
                    raise TraceError('line %d: register out of range' % number)
                sources = [registers.snapshot(warp, source) for source in (src0, src1, src2)]
                pending.append((edge, tag, lane_mask, swizzle, sources, number, warp, (src0, src1, src2)))
            elif kind == 'W':
                warp, register, half_mask, data = values
                if warp >= model.WARPS or register >= model.REGISTERS:
                    raise TraceError('line %d: register out of range' % number)
                registers.write(warp, register, data, half_mask)
                writes.append((edge, warp, register, half_mask))
            else:
                tag, lane_mask, src0, src1, src2 = values
                sets += 1
                if not pending:
                    errors.append('line %d: operand set with no request outstanding' % number)
                    continue
                request_edge, request_tag, request_mask, swizzle, sources, request_line, warp, names = pending.popleft()
                for name in names:
                    confirmed[(warp, name)] = max(confirmed.get((warp, name), -1), request_edge)
                if tag != request_tag or lane_mask != request_mask:
                    errors.append('line %d: tag/mask %02x/%04x, expected %02x/%04x (request line %d)' % (
                        number, tag, lane_mask, request_tag, request_mask, request_line))
                if edge < request_edge + 4:
                    errors.append('line %d: set at edge %d for a request accepted at edge %d' % (
                        number, edge, request_edge))
                expected = outputs.load(sources, swizzle, request_mask)
                if corrupt_line is not None and number >= corrupt_line:
                    lane = next((lane for lane in range(model.LANES)
                                 if expected[0][lane] and expected[0][lane][1] == model.FULL_MASK), None)
                    if lane is not None:
                        src0 ^= 1 << (32 * lane)
                        print('corrupted trace line %d, operand 0 lane %d' % (number, lane))
                        corrupt_line = None
                for operand, observed in enumerate((src0, src1, src2)):
                    for lane in range(model.LANES):
                        word = (observed >> (32 * lane)) & model.FULL_MASK
                        entry = expected[operand][lane]
                        if entry is None:
                            unknown_halves += 2
                        else:
                            value, care = entry
                            unknown_halves += (care & 0xFFFF == 0) + (care >> 16 == 0)
                            if (word ^ value) & care:
                                errors.append('line %d: tag %02x operand %d lane %d is %08x, expected %08x (care %08x)' % (
                                    number, tag, operand, lane, word, value, care))
                        outputs.observe(operand, lane, word)

        if epoch_number + 1 < len(epochs):
            # Requests still in flight at a core reset give no set. A write that no later read
            # has shown to be done may or may not have taken effect, so its halves become unknown.
            for edge, warp, register, half_mask in writes:
                if edge >= confirmed.get((warp, register), -1):
                    registers.forget(warp, register, half_mask)
            # a dropped set can still load the lanes it enables at the reset edge
            outputs = model.OperandOutput()
        else:
            for request_edge, tag, _, _, _, number, _, _ in pending:
                errors.append('line %d: request tag %02x accepted at edge %d gave no operand set' % (
                    number, tag, request_edge))

    for error in errors[:limit]:
        print('MISMATCH ' + error)
    if len(errors) > limit:
        print('MISMATCH ... %d more' % (len(errors) - limit))
    print('%d requests, %d sets, %d core resets, %d lane halves with no known value, %d mismatches' % (
        sum(1 for event in events if event[0] == 'R'), sets, len(epochs) - 1, unknown_halves, len(errors)))
    return not errors


def replay(events, write_decode='registered', entries=2, limit=10, age_limit=model.WRITE_AGE_LIMIT):
    """Edge-exact agreement of the trace with the cycle model; returns the list of differences."""
    errors = []
    epochs = split_epochs(events)
    compared = 0
    ready_compared = 0
    ready_differences = {'wb_ready': 0, 'req_ready': 0}
    ready_traced = any(event[0] == 'Y' for event in events)
    for epoch_number, epoch in enumerate(epochs):
        final = epoch_number + 1 == len(epochs)
        requests = {}
        writes = {}
        outputs = []
        readies = {}
        for kind, edge, values, number in epoch:
            if kind == 'Y':
                if edge in readies:
                    errors.append('line %d: two ready lines at edge %d' % (number, edge))
                readies[edge] = (values[0], values[1], number)
            elif kind == 'R':
                if edge in requests:
                    errors.append('line %d: two requests at edge %d' % (number, edge))
                warp, src0, src1, src2, swizzle, lane_mask, tag = values
                requests[edge] = ((warp, [src0, src1, src2], swizzle, lane_mask, tag), number)
            elif kind == 'W':
                if edge in writes:
                    errors.append('line %d: two writes at edge %d' % (number, edge))
                warp, register, half_mask, data = values
                writes[edge] = ((warp, register, data, half_mask), number)
            else:
                outputs.append((edge, values[0], number))

        # Ready lines run from edge 1 to the epoch's last edge, so a gap is a fault of the trace.
        if ready_traced and not readies:
            errors.append('epoch %d: no ready line' % (epoch_number + 1))
        if readies:
            missing = [edge for edge in range(1, max(readies) + 1) if edge not in readies]
            missing += [edge for edge in sorted(set(requests) | set(writes)) if edge > max(readies)]
            if missing:
                errors.append('epoch %d: no ready line at %d edges, the first at edge %d' % (
                    epoch_number + 1, len(missing), missing[0]))
            for edge, (wb_ready, req_ready, number) in sorted(readies.items()):
                if (edge in writes and not wb_ready) or (edge in requests and not req_ready):
                    errors.append('line %d: a transfer accepted at edge %d with its ready low in the trace' % (number, edge))

        pipeline = model.Pipeline(entries, write_decode=write_decode, age_limit=age_limit)
        last = max(event[1] for event in epoch)
        edge = 0
        while edge < last or (final and len(pipeline.drained) < len(pipeline.requests) and edge < last + 200):
            edge += 1
            offer_request, request_line = requests.get(edge, (None, None))
            offer_write, write_line = writes.get(edge, (None, None))

            # readies as registered for this edge, before the model steps through it
            if edge in readies:
                wb_ready, req_ready, number = readies[edge]
                ready_compared += 1
                for name, observed, predicted in (('wb_ready', wb_ready, pipeline.wb_ready),
                                                  ('req_ready', req_ready, pipeline.req_ready)):
                    if observed != int(predicted):
                        ready_differences[name] += 1
                        errors.append('line %d: %s %d at edge %d, the model gives %d' % (
                            number, name, observed, edge, int(predicted)))

            if offer_request is not None and not pipeline.req_ready:
                errors.append('line %d: request accepted at edge %d with the model\'s req_ready low' % (request_line, edge))
                pipeline.req_ready = True
            if offer_write is not None and not pipeline.wb_ready:
                errors.append('line %d: write accepted at edge %d with the model\'s wb_ready low' % (write_line, edge))
                pipeline.wb_ready = True
            pipeline.step(offer_request, offer_write)
        for index, (edge, tag, number) in enumerate(outputs):
            if index >= len(pipeline.drained):
                errors.append('line %d: set tag %02x at edge %d, the model has no set left' % (number, tag, edge))
                continue
            predicted = pipeline.drained[index]
            compared += 1
            if predicted.drain_edge != edge or predicted.tag != tag:
                errors.append('line %d: set tag %02x at edge %d, the model gives tag %02x at edge %d' % (
                    number, tag, edge, predicted.tag, predicted.drain_edge))
        if final and len(pipeline.drained) > len(outputs):
            errors.append('the model gives %d sets, the trace %d' % (len(pipeline.drained), len(outputs)))
    for error in errors[:limit]:
        print('TIMING ' + error)
    if len(errors) > limit:
        print('TIMING ... %d more' % (len(errors) - limit))
    print('timing (write decode %s, age limit %d): %d sets compared edge for edge, %d differences' % (
        write_decode, age_limit, compared, len(errors)))
    if ready_compared:
        print('readies: %d edges compared, %d wb_ready and %d req_ready differences' % (
            ready_compared, ready_differences['wb_ready'], ready_differences['req_ready']))
    else:
        print('readies: no TRACE Y line, not compared')
    return not errors


def build_bench(build=None):
    config_path = os.path.join(ROOT, 'design.json')
    if not os.path.exists(config_path):
        raise TraceError('design.json not found, so the bench cannot be built')
    with open(config_path) as handle:
        design = json.load(handle)
    bench = design.get('bench') or {}
    if not bench.get('top') or not bench.get('files'):
        raise TraceError('design.json names no bench')
    verilator = shutil.which('verilator')
    if verilator is None:
        raise TraceError('verilator not found')
    build = os.path.abspath(build or os.path.join(ROOT, 'build', 'model', 'bench'))
    os.makedirs(build, exist_ok=True)

    # kit clock gate as a plain latch, since the kit's model is built on timing primitives
    clock_gate = os.path.join(build, 'ICGx1_ASAP7_75t_R.v')
    with open(clock_gate, 'w') as handle:
        handle.write('// generated by tests/model_check.py\n'
                     'module ICGx1_ASAP7_75t_R (output GCLK, input ENA, input SE, input CLK);\n'
                     '  reg enable_latch;\n'
                     '  always_latch if (!CLK) enable_latch = ENA | SE;\n'
                     '  assign GCLK = CLK & enable_latch;\n'
                     'endmodule\n')
    models = sorted(os.path.join('tb', 'models', name) for name in os.listdir(os.path.join(ROOT, 'tb', 'models'))
                    if name.endswith('.v')) if os.path.isdir(os.path.join(ROOT, 'tb', 'models')) else []
    command = [verilator, '--binary', '--timing', '-Wno-fatal', '-j', '4', '--top-module', bench['top'],
               '-Mdir', build, '-o', 'vesoul_rf_bench']
    if bench.get('timescale'):
        command += ['--timescale', bench['timescale']]
    for group in (design, bench):
        for directory in group.get('inc') or []:
            command.append('+incdir+' + directory)
        defines = group.get('defines') or {}
        if isinstance(defines, dict):
            defines = ['%s=%s' % item for item in defines.items()]
        command += ['-D' + define for define in defines]
    listed = design.get('files', []) + bench['files']
    command += listed + [model for model in models if model not in listed] + [clock_gate]
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True)
    if result.returncode != 0:
        sys.stdout.write(result.stdout[-4000:] + result.stderr[-4000:])
        raise TraceError('bench build failed')
    return os.path.join(build, 'vesoul_rf_bench'), design


def run_bench(binary, seed, design, test='random'):
    period = None
    clocks = (design or {}).get('clocks') or []
    if clocks:
        period = clocks[0].get('period_ns')
    command = [os.path.abspath(binary), '+test=%s' % test, '+seed=%d' % seed, '+trace']
    if period is not None:
        command.append('+period_ns=%s' % period)
    try:
        result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=300)
    except subprocess.TimeoutExpired:
        raise TraceError('bench timed out')
    lines = result.stdout.splitlines()
    # Verilator's closing statistics start with '- '
    verdicts = [line.strip() for line in lines if line.startswith('BENCH ')]
    if result.returncode != 0 or not verdicts or verdicts[-1] != 'BENCH PASS' or 'BENCH FAIL' in verdicts:
        print('bench: exit %d, verdict %r' % (result.returncode, verdicts[-1] if verdicts else None))
        raise TraceError('bench run did not pass')
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument('--bench', help='built bench binary')
    parser.add_argument('--trace', help='saved trace file')
    parser.add_argument('--seed', type=int, default=1)
    parser.add_argument('--corrupt-output', type=int, default=0, metavar='N')
    parser.add_argument('--corrupt-edge', type=int, default=0, metavar='N')
    parser.add_argument('--corrupt-ready', type=int, default=0, metavar='N')
    parser.add_argument('--write-decode', choices=['registered', 'pins'], default='registered')
    parser.add_argument('--age-limit', type=int, default=model.WRITE_AGE_LIMIT, metavar='EDGES')
    parser.add_argument('--test', default='random')
    parser.add_argument('--build', metavar='DIR')
    arguments = parser.parse_args()

    try:
        if arguments.trace:
            handle = sys.stdin if arguments.trace == '-' else open(arguments.trace)
            lines = handle.read().splitlines()
        else:
            design = None
            if arguments.bench:
                binary = arguments.bench
                config_path = os.path.join(ROOT, 'design.json')
                if os.path.exists(config_path):
                    with open(config_path) as handle:
                        design = json.load(handle)
            else:
                binary, design = build_bench(arguments.build)
            lines = run_bench(binary, arguments.seed, design, arguments.test)
        from_bench = any(line.startswith('BENCH ') for line in lines)
        events = parse(lines, ready_required=from_bench)
        corrupt_line = corrupt_target(events, arguments.corrupt_output) if arguments.corrupt_output else None
        if arguments.corrupt_edge:
            target = corrupt_target(events, arguments.corrupt_edge)
            events = [(kind, edge + 1 if number == target else edge, values, number)
                      for kind, edge, values, number in events]
            print('moved trace line %d one edge later' % target)
        if arguments.corrupt_ready:
            target = corrupt_target(events, arguments.corrupt_ready, 'Y')
            events = [(kind, edge, [values[0] ^ 1, values[1]] if number == target else values, number)
                      for kind, edge, values, number in events]
            print('flipped wb_ready in trace line %d' % target)
    except (TraceError, OSError) as error:
        print('MODEL CHECK ERROR: %s' % error)
        return 2

    data_ok = check(events, corrupt_line=corrupt_line)
    timing_ok = replay(events, arguments.write_decode, age_limit=arguments.age_limit)
    if data_ok and timing_ok:
        print('MODEL CHECK PASS')
        return 0
    print('MODEL CHECK FAIL')
    return 1


if __name__ == '__main__':
    sys.exit(main())
