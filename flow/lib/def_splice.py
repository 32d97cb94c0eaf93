#!/usr/bin/env python3
"""Replace the entries of some nets in a DEF with their entries from another DEF."""
import argparse
import re
import sys


def section(text, name):
    match = re.search(r'^%s (\d+) ;\n(.*?)^END %s\n' % (name, name), text, re.S | re.M)
    if not match:
        sys.exit(f'def splice: FAIL  no {name} section')
    return match


def entries(body):
    found = {}
    order = []
    for match in re.finditer(r'^\s*- (\S+) (.*?);\s*$', body, re.S | re.M):
        found[match.group(1)] = match.group(0)
        order.append(match.group(1))
    return found, order


parser = argparse.ArgumentParser()
parser.add_argument('target')
parser.add_argument('source')
parser.add_argument('nets')
parser.add_argument('-o', '--output', required=True)
args = parser.parse_args()

target = open(args.target).read()
source = open(args.source).read()
names = [line.strip() for line in open(args.nets) if line.strip()]

target_nets = section(target, 'NETS')
source_nets = section(source, 'NETS')
target_entries, order = entries(target_nets.group(2))
source_entries, _ = entries(source_nets.group(2))

for name in names:
    if name not in target_entries or name not in source_entries:
        sys.exit(f'def splice: FAIL  net {name} missing in the {"target" if name not in target_entries else "source"}')
    connections = lambda entry: sorted(re.findall(r'\( (\S+ \S+) \)', entry.split('+')[0]))
    if connections(target_entries[name]) != connections(source_entries[name]):
        sys.exit(f'def splice: FAIL  net {name} connects other pins in the two files')
    if '+ ROUTED' not in source_entries[name]:
        sys.exit(f'def splice: FAIL  net {name} is not routed in {args.source}')
    target_entries[name] = source_entries[name]

# the new routes use only the vias that the target defines
if re.search(r'^VIAS ', source, re.M):
    if not re.search(r'^VIAS ', target, re.M) or section(source, 'VIAS').group(0) != section(target, 'VIAS').group(0):
        sys.exit('def splice: FAIL  the two files define other vias')

nets_text = 'NETS %d ;\n%s\nEND NETS\n' % (len(order), '\n'.join(target_entries[name] for name in order))
result = target[:target_nets.start()] + nets_text + target[target_nets.end():]
open(args.output, 'w').write(result)
print(f'def splice: {len(names)} nets taken from {args.source}')
