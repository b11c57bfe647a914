#!/usr/bin/env python3
# Colesberg-SPC reference model

import argparse
import os
import sys

if __package__ in (None, ''):
    sys.path.insert(0, os.path.dirname(os.path.dirname(os.path.abspath(__file__))))

from model import selftest
from model.canceller import Canceller, ModelError
from model.lanes import LaneSide
from model.replay import read_events, replay


def open_input(name):
    return sys.stdin if name in (None, '-') else open(name)


def run_canceller(arguments):
    with open_input(arguments.file) as stream:
        events = read_events(stream, arguments.engines)
    try:
        results = Canceller(arguments.engines).run(events)
    except ModelError as problem:
        sys.stderr.write('model stopped: %s\n' % problem)
        return 1
    for edge, path, word in results:
        print('%d %d %08x' % (edge, path, word))
    return 0


def read_lanes(stream):
    initial = {'frame_len': 8, 'release': 64, 'ref_lane': 0, 'enable': 0xF}
    words, writes = [], []
    for line in stream:
        fields = line.split('#')[0].split()
        if not fields:
            continue
        if fields[0] in initial and len(fields) == 2:
            initial[fields[0]] = int(fields[1], 0)
        elif fields[0] == 'at' and len(fields) == 4:
            writes.append((int(fields[1]), fields[2], int(fields[3], 0)))
        elif fields[0] == 'word' and len(fields) == 4:
            words.append((int(fields[2]), int(fields[1]), int(fields[3], 16)))
        else:
            raise ValueError('cannot parse: %s' % line.strip())
    return initial, words, writes


def run_lanes(arguments):
    with open_input(arguments.file) as stream:
        initial, words, writes = read_lanes(stream)
    side = LaneSide(initial['frame_len'], initial['release'], initial['ref_lane'], initial['enable'])
    groups = side.run(words, writes)

    # print slots in the canceller's input format, or groups
    for group in groups:
        if arguments.slots:
            for path, sample in enumerate(group.slots):
                valid = sample is not None
                print('slot %d %d %d %08x' % (group.start + path, path, valid, sample or 0))
        else:
            slots = ' '.join('-' if sample is None else '%08x' % sample for sample in group.slots)
            print('group %d %d %d %s' % (group.start, group.frame, group.position, slots))
    if not arguments.slots:
        for cycle, kind, lane in side.events:
            print('event %d %s %s' % (cycle, kind, '-' if lane is None else lane))
    return 0


def main(argv=None):
    parser = argparse.ArgumentParser(prog='python3 -m model',
                                     description='Colesberg-SPC reference model')
    commands = parser.add_subparsers(dest='command', required=True)
    commands.add_parser('selftest', help='run the directed cases')
    command = commands.add_parser('replay', help='check a simulation log')
    command.add_argument('file', nargs='?', help='log file, standard input if absent')
    command.add_argument('--engines', type=int, default=6)
    command = commands.add_parser('run', help='residuals of an event file')
    command.add_argument('file', nargs='?')
    command.add_argument('--engines', type=int, default=6)
    command = commands.add_parser('lanes', help='groups of a lane word file')
    command.add_argument('file', nargs='?')
    command.add_argument('--slots', action='store_true', help='print slot events for run')
    arguments = parser.parse_args(argv)

    if arguments.command == 'selftest':
        return selftest.main()
    if arguments.command == 'replay':
        with open_input(arguments.file) as stream:
            return replay(stream, arguments.engines)
    if arguments.command == 'run':
        return run_canceller(arguments)
    return run_lanes(arguments)


if __name__ == '__main__':
    sys.exit(main())
