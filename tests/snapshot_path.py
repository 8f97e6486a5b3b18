#!/usr/bin/env python3
"""Snapshot path of one revision, as the proof reads it."""

import argparse
import re
import sys
from pathlib import Path

# Instances of the top on the snapshot path, and the input of each synchronizer
TOP_INSTANCES = {
    "u_core_reset": "reset_in_n",
    "u_ring_reset": "reset_in_n",
    "u_sync_snap_req": "d",
    "u_snapshot": None,
    "u_sync_core_in_reset": "d",
    "u_sync_core_reset_pin": "d",
    "u_sync_snap_ack": "d",
}

# Lines of the ring node that decide when its status copy takes the core's register
COPY_LINES = [
    r"\.enable\s*\(snapshot_take \| core_in_reset_sync \| ~rst_n\),",
    r"if \(!rst_n \|\| core_in_reset_sync\) begin\s*status_copy <= '0;\s*end else begin\s*status_copy <= snap_data;",
]


class PathError(Exception):
    pass


def instance(text, name):
    match = re.search(r"^  (\w+) " + name + r" \(\n(.*?)\n  \);$", text, re.M | re.S)
    if not match:
        raise PathError(f"no instance {name}")
    ports = re.findall(r"^\s*\.(\w+)\s*\((.*)\),?$", match.group(2), re.M)
    if not ports:
        raise PathError(f"cannot read the ports of {name}")
    return match.group(1), ports


def request_logic(text):
    match = re.search(r"^  logic snapshot_take;\n(.*?)^  logic \[\d+:0\] status_copy;$", text, re.M | re.S)
    if not match:
        raise PathError("no request logic between snapshot_take and status_copy in ring_node.sv")
    lines = match.group(1).rstrip().split("\n")
    while lines and lines[-1].strip().startswith("//"):
        lines.pop()
    body = "\n".join(lines).strip("\n")
    if not re.search(r"^  assign snapshot_take = ", body, re.M) or not re.search(r"^\s*snap_req <=", body, re.M):
        raise PathError("the request logic of ring_node.sv does not assign snapshot_take and snap_req")
    return body


def generate(rtl):
    top = (rtl / "scheat_ilx.sv").read_text()
    ring = (rtl / "ring_node.sv").read_text()
    snapshot = (rtl / "status_snapshot.sv").read_text()

    width = re.search(r"output logic \[(\d+):0\] snap_data", snapshot)
    if not width:
        raise PathError("no snap_data output in status_snapshot.sv")
    bits = int(width.group(1)) + 1

    merge = re.search(r"^  assign core_in_reset_sync = .*;$", top, re.M)
    if not merge:
        raise PathError("no assignment of core_in_reset_sync in scheat_ilx.sv")

    request = request_logic(ring)
    for pattern in COPY_LINES:
        if not re.search(pattern, ring):
            raise PathError(f"the status copy of ring_node.sv no longer matches '{pattern}'")

    lines = [
        "// Snapshot path",
        "",
        "module snapshot_path (",
        "  input  logic             core_clk,",
        "  input  logic             ring_clk,",
        "  input  logic             core_rst_n,",
        "  input  logic             ring_rst_n,",
        f"  input  logic {f'[{bits - 1}:0]':11} snap_status,",
        "  output logic             core_rst_sync_n,",
        "  output logic             ring_rst_sync_n,",
        "  output logic             snap_req,",
        "  output logic             snap_req_sync,",
        "  output logic             snap_ack,",
        "  output logic             snap_ack_sync,",
        "  output logic             core_in_reset_sync,",
        "  output logic             request_rise,",
        "  output logic             copy_due,",
        f"  output logic {f'[{bits - 1}:0]':11} snap_data",
        ");",
        "",
        "  logic core_domain_reset_sync;",
        "  logic core_pin_reset_sync;",
        "  logic snapshot_take;",
        "",
    ]

    for name, sampled in TOP_INSTANCES.items():
        module, ports = instance(top, name)
        connections = dict(ports)
        if sampled is not None:
            if sampled not in connections:
                raise PathError(f"{name} has no port {sampled}")
            lines += [
                f"  logic {name}_sampled;",
                "",
                f"  snapshot_settle {name}_settle (",
                f"    .d ({connections[sampled]}),",
                f"    .q ({name}_sampled)",
                "  );",
                "",
            ]
            connections[sampled] = f"{name}_sampled"
        lines.append(f"  {module} {name} (")
        lines += [f"    .{port} ({value})," for port, value in connections.items()]
        lines[-1] = lines[-1].rstrip(",")
        lines += ["  );", ""]

    lines += [
        merge.group(0),
        "",
        "  ring_snapshot_request u_ring_request (",
        "    .clk                (ring_clk),",
        "    .rst_n              (ring_rst_sync_n),",
        "    .snap_ack_sync      (snap_ack_sync),",
        "    .core_in_reset_sync (core_in_reset_sync),",
        "    .snap_req           (snap_req),",
        "    .snapshot_take      (snapshot_take)",
        "  );",
        "",
        "  assign copy_due = snapshot_take & ring_rst_sync_n & ~core_in_reset_sync;",
        "  assign request_rise = u_snapshot.request_rise;",
        "",
        "endmodule",
        "",
        "// Snapshot request of the ring node",
        "",
        "module ring_snapshot_request (",
        "  input  logic clk,",
        "  input  logic rst_n,",
        "  input  logic snap_ack_sync,",
        "  input  logic core_in_reset_sync,",
        "  output logic snap_req,",
        "  output logic snapshot_take",
        ");",
        "",
        request,
        "",
        "endmodule",
        "",
    ]
    return bits, "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("rtl", type=Path, help="RTL folder of the revision")
    parser.add_argument("out", type=Path, help="SystemVerilog file to write")
    arguments = parser.parse_args()
    try:
        bits, text = generate(arguments.rtl)
    except (OSError, PathError) as error:
        print(f"snapshot path: FAIL, {error}")
        return 1
    arguments.out.write_text(text)
    print(f"snapshot path: {arguments.rtl}, register of {bits} bits")
    return 0


if __name__ == "__main__":
    sys.exit(main())
