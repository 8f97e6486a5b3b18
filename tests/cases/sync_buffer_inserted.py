#!/usr/bin/env python3
"""Copy a routed netlist with a hold buffer between the two flops of u_sync_snap_req."""

import re
import sys

SECOND_FLOP = r"\u_sync_snap_req.q$"


def main():
    if len(sys.argv) != 3:
        print("usage: sync_buffer_inserted.py NETLIST COPY")
        return 1
    text = open(sys.argv[1]).read()

    # Find the second flop and the net on its D pin
    start = text.find(SECOND_FLOP)
    if start < 0:
        print(f"sync_buffer_inserted: no {SECOND_FLOP} in {sys.argv[1]}")
        return 1
    end = text.index(";", start)
    match = re.search(r"\.D\(([^()]+)\)", text[start:end])
    if not match:
        print(f"sync_buffer_inserted: no D pin on {SECOND_FLOP}")
        return 1
    net = match.group(1).strip()

    # Move D onto a new net that a buffer drives from the old one
    flop = text[start:end].replace(match.group(0), ".D(sync_hold_net)")
    buffer = f" BUFx2_ASAP7_75t_R sync_hold_buffer (.A({net}),\n    .Y(sync_hold_net));\n"
    text = text[:start] + flop + text[end:end + 2] + buffer + text[end + 2:]
    text = re.sub(r"^(\s*)wire ", r"\1wire sync_hold_net;\n\1wire ", text, count=1, flags=re.M)
    open(sys.argv[2], "w").write(text)
    print(f"sync_buffer_inserted: buffer from {net} to the D pin of {SECOND_FLOP}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
