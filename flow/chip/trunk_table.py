# ===========================================================================
# trunk_table.py   Trunk plan tables from the stage arrival reports
# ===========================================================================

import hashlib
import re
import sys

tree_report, routed_report, stamp, document = sys.argv[1:5]
gate_report, gate_stamp = (sys.argv[5:7] + [None, None])[:2]

# Plan and limit at the slow corner, in ns, by kind of point
PLAN = {"gate": ("0.90", "1.00"), "port": ("2.20", "3.40")}


def read_report(path):
    rows = {}
    with open(path) as file:
        next(file)
        for line in file:
            point, name, x, y, latency = line.rstrip("\n").split("\t")
            rows[name if point in ("gate", "buffer", "port") else point] = (point, name, x, y, latency)
    return rows


tree = read_report(tree_report)
routed = read_report(routed_report)
with open(stamp) as file:
    run = file.read()
run = hashlib.sha256(run.encode()).hexdigest()[:12]


def cell_label(name):
    name = name.replace("\\", "")
    match = re.match(r"u_clock_ctrl\.lane_control\[(\d)\]\.u_gate\.u_cell", name)
    if match:
        return f"lane {match.group(1)} gate"
    if name.startswith("u_lane"):
        return f"lane {name[-1]} clock port"
    return f"``{name}``"


def table(header, widths, rows):
    lines = [".. list-table::", "   :header-rows: 1", f"   :widths: {' '.join(str(w) for w in widths)}", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    return "\n".join(lines)


# ---------------------------------------------------------------------------
# Cells and ports
# ---------------------------------------------------------------------------

# Along the clock's way: pad buffer, trunk, root, gates, branches, ports,
# then the test, delayed and clk_host branches
ORDER = ["clk_dsm_pad_buf", "clk_dsm_trunk_buf", "clk_dsm_root_buf", "gate", "clk_dsm_branch", "port",
         "clk_dsm_test_buf", "clk_dsm_delay", "clk_dsm_top_buf", "clk_host"]


def rank(row):
    point, name = row[0], row[1]
    for index, key in enumerate(ORDER):
        if key in (point, name) or name.startswith(key):
            return (index, name)
    return (len(ORDER), name)


entries = sorted((row for row in routed.values() if row[0] in ("buffer", "gate", "port")), key=rank)
cell_rows = []
for point, name, x, y, latency in entries:
    plan, limit = PLAN.get(point, ("", ""))
    estimate = tree[name][4] if name in tree else ""
    cell_rows.append([cell_label(name), f"{float(x):,.2f}", f"{float(y):,.2f}",
                      plan or "-", limit or "-", f"{float(estimate):.2f}" if estimate else "-",
                      f"{float(latency):.2f}"])
cells = table(["Cell", "x (um)", "y (um)", "Plan (ns)", "Limit (ns)", "Tree stage (ns)", "Routed (ns)"],
              [30, 11, 11, 10, 10, 14, 14], cell_rows)

# ---------------------------------------------------------------------------
# Insertion and skew
# ---------------------------------------------------------------------------


def spread(row):
    return [float(value) for value in row[4].split()]


def figures(rows):
    ports = [float(row[4]) for row in rows.values() if row[0] == "port"]
    gates = [float(row[4]) for row in rows.values() if row[0] == "gate"]
    lane = spread(rows["lane_registers"])
    top = spread(rows["top_registers"])
    inputs = spread(rows["host_inputs"])
    host = spread(rows["host_registers"])
    return {
        "gates": max(gates),
        "ports": max(ports),
        "port_spread": max(ports) - min(ports),
        "registers": max(lane[2], top[2]),
        "skew": max(lane[2], top[2]) - min(lane[0], top[0]),
        "top_window": f"{top[0]:.2f} to {top[2]:.2f}",
        "lane_window": f"{lane[0]:.2f} to {lane[2]:.2f}",
        "host_inputs": inputs[2],
        "host_offset": max(abs(host[1] - inputs[0]), abs(host[1] - inputs[2])),
    }


estimate = figures(tree)
achieved = figures(routed)
summary_rows = []
for key, label, plan, limit in [
    ("gates", "latest lane gate clock pin", "0.90", "1.00"),
    ("ports", "latest lane clock port", "2.20", "3.40"),
    ("port_spread", "spread of the lane clock ports", "0.10", "0.20"),
    ("lane_window", "lane registers, from the lane's view", "4.20 to 4.60", "-"),
    ("top_window", "top ``clk_dsm`` registers and channel buffers", "in the lanes' window", "-"),
    ("registers", "latest ``clk_dsm`` register or SRAM", "4.60", "5.90"),
    ("skew", "skew across ``clk_dsm``", "-", "0.80"),
    ("host_inputs", "latest host input register from ``clk_host``", "-", "1.20"),
    ("host_offset", "host input registers from the host domain's mean", "-", "0.50"),
]:
    values = [estimate[key], achieved[key]]
    values = [value if isinstance(value, str) else f"{value:.2f}" for value in values]
    summary_rows.append([label, plan, limit] + values)
summary = table(["Figure", "Plan (ns)", "Limit (ns)", "Tree stage (ns)", "Routed (ns)"],
                [40, 15, 12, 15, 15], summary_rows)

# ---------------------------------------------------------------------------
# Document
# ---------------------------------------------------------------------------

# ---------------------------------------------------------------------------
# Clock gates inside a lane
# ---------------------------------------------------------------------------

UNITS = ["u_lane_clocks", "u_lane_regs", "u_hb1", "u_hb2", "u_nco_mix", "u_cic"]


def gate_rank(name):
    unit = name.split(".")[0]
    return (UNITS.index(unit) if unit in UNITS else len(UNITS), name)


gates = None
if gate_report:
    with open(gate_report) as file:
        next(file)
        gate_rows = [line.split() for line in file if line.strip()]
    with open(gate_stamp) as file:
        gate_run = hashlib.sha256(file.read().encode()).hexdigest()[:12]
    lines = [f"All {len(gate_rows)} gates are listed below from ``views_gates_slow.rpt`` of run",
             f"``lane-views`` {gate_run}, written by the lane's views stage on its final",
             "layout. Places are cell centres in the lane's R0 frame.",
             "Sinks are the flop and SRAM clock pins that a gate reaches through",
             "buffers, so a stage gate's count leaves out the registers below the",
             "load-enable gates that it feeds, and those of ``hb1`` and ``hb2`` include",
             "their SRAM. Arrivals are the latest",
             "rising arrivals at the slow corner with the 5% late derate, from the lane",
             "clock port with an ideal edge, as the lane's timing views count them. The",
             "chip adds its own arrival at the port (section 4).", ""]
    rule = "=" * 44 + "  " + "=" * 9 + "  " + "=" * 8 + "  " + "=" * 6 + "  " + "=" * 10 + "  " + "=" * 15
    lines += [rule, f"{'Gate':<44}  {'x (um)':<9}  {'y (um)':<8}  {'Sinks':<6}  {'Gate (ns)':<10}  Sinks (ns)", rule]
    for name, x, y, sinks, gate, low, high in sorted(gate_rows, key=lambda row: gate_rank(row[0])):
        label = "``" + name.removesuffix(".u_cell") + "``"
        lines.append(f"{label:<44}  {float(x):<9,.2f}  {float(y):<8,.2f}  {sinks:<6}  {float(gate):<10.3f}  "
                     f"{float(low):.3f} to {float(high):.3f}")
    lines.append(rule)
    gates = "\n".join(lines)

with open(document) as file:
    text = file.read()
if gates:
    pattern = re.compile(r"\.\. lane gates table begin\n.*?\.\. lane gates table end", re.S)
    if not pattern.search(text):
        sys.exit(f"{document} has no lane gates table markers")
    text = pattern.sub(lambda _: f".. lane gates table begin\n\n{gates}\n\n.. lane gates table end", text)
cells = (f"The trunk's cells and the lane clock ports are listed below, as placed and\n"
         f"timed by run ``chip-eco`` {run}, the final layout after its\n"
         f"post-route repair.\n\n{cells}")
summary = (f"The insertion and skew figures of the same run are listed below.\n\n{summary}")
for marker, body in (("cells", cells), ("summary", summary)):
    begin = f".. trunk {marker} table begin"
    pattern = re.compile(rf"\.\. trunk {marker} table begin[^\n]*\n.*?\.\. trunk {marker} table end", re.S)
    if not pattern.search(text):
        sys.exit(f"{document} has no trunk {marker} table markers")
    text = pattern.sub(lambda _: f"{begin}\n\n{body}\n\n.. trunk {marker} table end", text)
with open(document, "w") as file:
    file.write(text)
print(f"trunk plan: tables of run {run} written to {document}")
