#!/usr/bin/env python3
# Bad input for the scan shift simulation: the scan inputs of one flop in chain 2 and one in chain 5 are
# exchanged in the netlist, while the chain file stays as it was. The check must fail on both chains with
# "scan_out[2] carries scan_in[5]" and "scan_out[5] carries scan_in[2]".
import json
import re
import sys

FIRST_CHAIN, FIRST_POSITION = 2, 400
SECOND_CHAIN, SECOND_POSITION = 5, 380


def scan_input(text, flop):
    # the instance statement, then its SI connection
    name = flop.replace("\\", "")
    match = re.search(r"^\s*\w+\s+\\?%s\s*\(" % re.escape(name), text, re.M)
    if not match:
        sys.exit("scan_swapped_links: %s not in the netlist" % name)
    pin = re.compile(r"\.SI\(([^()]*)\)").search(text, match.end())
    if not pin or ";" in text[match.end():pin.start()]:
        sys.exit("scan_swapped_links: %s has no SI connection" % name)
    return pin


netlist, chain_file, output = sys.argv[1:4]
with open(netlist) as stream:
    text = stream.read()
with open(chain_file) as stream:
    chains = json.load(stream)["chains"]

first = chains[FIRST_CHAIN]["flops"][FIRST_POSITION]
second = chains[SECOND_CHAIN]["flops"][SECOND_POSITION]
first_pin = scan_input(text, first)
second_pin = scan_input(text, second)

# the later connection is replaced first so that the earlier offsets hold
edits = sorted([(first_pin, second_pin.group(1)), (second_pin, first_pin.group(1))], key=lambda edit: -edit[0].start())
for pin, net in edits:
    text = text[:pin.start(1)] + net + text[pin.end(1):]
with open(output, "w") as stream:
    stream.write(text)

print("scan_swapped_links: SI of %s (chain %d, flop %d) now %s" % (first, FIRST_CHAIN, FIRST_POSITION, second_pin.group(1)))
print("scan_swapped_links: SI of %s (chain %d, flop %d) now %s" % (second, SECOND_CHAIN, SECOND_POSITION, first_pin.group(1)))
