import csv
import hashlib
import json
import re
import shutil
import subprocess
import sys
from pathlib import Path

handoff = Path(sys.argv[1])
database = Path(sys.argv[2])
gds = Path(sys.argv[3])
signoff_out = Path(sys.argv[4])
work = handoff / "work"
design = "prairie_tbc"
signoff_name = sys.argv[5] if len(sys.argv) > 5 else design


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as file:
        for block in iter(lambda: file.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def table(path):
    lines = [line.split() for line in Path(path).read_text().splitlines() if line.strip()]
    return [dict(zip(lines[0], row)) for row in lines[1:]]


# chains, from the trace of the netlist in the database
chains = table(work / "chains.txt")
flops = table(work / "chain_flops.txt")
with open(handoff / "chains.txt", "w") as file:
    file.write(f"{'chain':<6}{'group':<6}{'length':<8}{'scan_in':<18}{'scan_out':<12}shift_clock\n")
    for chain in chains:
        file.write(f"{chain['chain']:<6}{chain['group']:<6}{chain['length']:<8}{chain['scan_in']:<18}"
                   f"{chain['scan_out']:<12}clk_shift_g{chain['group']}\n")
    file.write(f"\n{'chain':<6}{'position':<10}{'cell':<18}flop\n")
    for flop in flops:
        file.write(f"{flop['chain']:<6}{flop['position']:<10}{flop['cell']:<18}{flop['flop']}\n")

# pin list
functions = {
    "clk": "core clock, 115 MHz",
    "rst_n": "chip reset, active low",
    "arm": "arm request on a rising edge",
    "done": "acquisition done (STATUS.DONE)",
    "test_mode": "test mode select, low in functional use",
    "scan_en": "scan enable, ignored while test_mode is low",
    "spi_sck": "SPI clock",
    "spi_cs_n": "SPI frame select, active low",
    "spi_mosi": "SPI data in",
    "spi_miso": "SPI data out",
    "strobe_clk": "strobe clock",
    "strobe_valid": "strobe valid",
    "strobe_sample": "signal sample bit {bit}",
    "strobe_i": "reference I sample bit {bit}",
    "strobe_q": "reference Q sample bit {bit}",
    "rd_clk": "readout clock, clk/2",
    "rd_valid": "readout byte valid",
    "rd_data": "readout byte bit {bit}",
    "VDD": "core supply, 1.2 V",
    "VSS": "core ground",
    "IOVDD": "pad ring supply, 3.3 V",
    "IOVSS": "pad ring ground",
}
# release 1.0 drives the scan enable tree from the pad alone
if signoff_name == design:
    functions["scan_en"] = "scan enable, held low in functional use because release 1.0 shifts whenever it is high"
test_uses = {
    "clk": "shift clock, 25 MHz",
    "rst_n": "asynchronous reset of every flop, high while shifting",
    "test_mode": "high for the whole test session",
    "scan_en": "high to shift, low to capture",
}
for chain in chains:
    test_uses[chain["scan_in"]] = f"scan in of chain {chain['chain']} (group {chain['group']})"
    test_uses[chain["scan_out"]] = f"scan out of chain {chain['chain']} (group {chain['group']})"

pads = {(row["x_um"], row["y_um"]): row for row in table(work / "pads.txt")}
order = {}
with open(handoff / "pins.csv", "w", newline="") as file:
    writer = csv.writer(file)
    writer.writerow(["pin", "pad", "pad_cell", "side", "order", "x_um", "y_um", "direction", "function", "test_use"])
    for row in table(work / "pins.txt"):
        base, bit = re.fullmatch(r"(\w+?)(?:\[(\d+)\])?", row["pin"]).groups()
        order[row["edge"]] = order.get(row["edge"], 0) + 1
        pad = pads.get((row["x_um"], row["y_um"]), {})
        writer.writerow([row["pin"], pad.get("pad", ""), row["pad_cell"], row["edge"], order[row["edge"]],
                         row["x_um"], row["y_um"], pad.get("direction", ""),
                         functions.get(base, "").format(bit=bit), test_uses.get(row["pin"], "none")])

# IR reports of both workloads, from the sign-off's output of this database
database_hash = sha256(database)
(handoff / "ir").mkdir(exist_ok=True)
lines = []
rows = []
for workload, variant in (("acquisition", "func"), ("scan shift", "shift")):
    folder = signoff_out / f"{signoff_name}-{variant}"
    report_path = folder / "report.json"
    if not report_path.is_file():
        lines.append(f"{workload}: no sign-off report at {report_path}")
        continue
    report = json.loads(report_path.read_text())
    # an ECO's report also holds its start database, so the judged one is found by its path
    checked = {name: digest for name, digest in report.get("inputs", {}).items() if name.endswith("final.odb")}
    checks = report.get("checks", {})
    if checked.get(str(database)) != database_hash:
        lines.append(f"{workload}: {report_path} judged another database ({', '.join(checked.values()) or 'none'})")
        continue
    if "power" not in checks or "ir" not in checks:
        lines.append(f"{workload}: {report_path} holds no power and IR checks")
        continue
    power = checks["power"]
    figures = {name: value["value"] for name, value in power.get("figures", {}).items()}
    total = next((item["text"] for item in power["items"] if item["name"] == "total"), "")
    lines.append(f"{workload}: power {power['status']}, {total}")
    lines.append("  " + ", ".join(f"{name.removesuffix('_power_mw')} {value:.3f} mW" for name, value in figures.items()
                                 if name.endswith("_power_mw")))
    lines.append(f"  IR {checks['ir']['status']}; " + "; ".join(checks["ir"].get("notes", [])))
    for item in checks["ir"]["items"]:
        rail = item["name"].split("/")[-1]
        found = re.match(r"([\d.]+) % \(at most ([\d.]+)\), ([\d.]+) mV at (\S+) \(([\d.]+), ([\d.]+)\)", item["text"])
        average = ""
        log = folder / "ir" / f"{rail}.log"
        if log.is_file():
            shutil.copy(log, handoff / "ir" / f"{variant}_{rail}.log")
            match = re.search(r"Average IR drop\s*:\s*(\S+)", log.read_text())
            average = f"{float(match.group(1)) * 1000:.2f}" if match else ""
        if not found:
            lines.append(f"  {rail}: unread item text '{item['text']}'")
            continue
        percent, limit, millivolts, node, x, y = found.groups()
        rows.append([workload, variant, f"{figures.get('power_mw', 0):.2f}", rail, item["status"], percent, limit,
                     millivolts, average, node, x, y])
with open(handoff / "ir.txt", "w") as file:
    file.write(f"database {database} sha256 {database_hash}\n\n")
    file.write("\n".join(lines) + "\n\n")
    widths = [13, 7, 10, 7, 8, 10, 8, 9, 13, 9, 9, 0]
    header = ["workload", "mode", "power_mW", "rail", "status", "drop_pct", "limit", "drop_mV", "average_mV",
              "x_um", "y_um", "worst_node"]
    file.write("".join(f"{name:<{width}}" for name, width in zip(header, widths)).rstrip() + "\n")
    for row in rows:
        workload, mode, power_mw, rail, status, percent, limit, millivolts, average, node, x, y = row
        values = [workload, mode, power_mw, rail, status, percent, limit, millivolts, average, x, y, node]
        file.write("".join(f"{value:<{width}}" for value, width in zip(values, widths)).rstrip() + "\n")

# simulation results
for log, name in ((work / "shift_sim/build/checks/shift_sim/shift.log", "shift_sim.log"),
                  (work / "bist_sim/bist.log", "bist_sim.log")):
    if log.is_file():
        shutil.copy(log, handoff / name)

# manifest
contents = {
    f"{design}.gds": "sealed and filled layout",
    f"{design}.lef": "abstract: die outline, pins on the bond pads, every routing layer blocked",
    f"{design}_slow.lib": "timing model, functional mode, slow corner (1.08 V, 125 C)",
    f"{design}_typical.lib": "timing model, functional mode, typical corner (1.20 V, 25 C)",
    f"{design}_fast.lib": "timing model, functional mode, fast corner (1.32 V, -40 C)",
    f"{design}.v": "scan-inserted netlist",
    f"{design}_pg.v": "scan-inserted netlist with supply pins",
    f"{design}_slow.spef": "parasitics, capacitance scaled by 1.12",
    f"{design}_typical.spef": "parasitics, capacitance unscaled",
    f"{design}_fast.spef": "parasitics, capacitance scaled by 0.88",
    f"{design}_func.sdc": "functional mode constraints on the final netlist",
    f"{design}_shift.sdc": "scan shift constraints on the final netlist",
    "pins.csv": "bond pads, order counted from the west end of north and south and the south end of east and west",
    "chains.txt": "scan chains, and their flops from scan in to scan out",
    "ir.txt": "power and static IR drop of the acquisition and scan shift workloads",
    "shift_sim.log": "shift simulation through every chain on the final netlist",
    "bist_sim.log": "memory BIST over SPI on the final netlist",
}
commit = subprocess.run(["git", "rev-parse", "--short", "HEAD"], capture_output=True, text=True).stdout.strip()
with open(handoff / "manifest.txt", "w") as file:
    file.write(f"design {design}, commit {commit or 'unknown'}\n")
    file.write(f"database {database} sha256 {database_hash}\n")
    file.write(f"layout {gds} sha256 {sha256(gds) if gds.is_file() else 'missing'}\n\n")
    for name, content in contents.items():
        path = handoff / name
        digest = sha256(path) if path.is_file() else "missing"
        file.write(f"{name:<26} {digest}  {content}\n")
    for path in sorted((handoff / "ir").glob("*.log")):
        file.write(f"{'ir/' + path.name:<26} {sha256(path)}  sign-off IR report\n")
print(f"views: {handoff}/manifest.txt")
