#!/usr/bin/env bash
# lint, structure and simulation checks of the spi slave, registers, clocking, core wiring and pad ring
set -uo pipefail
cd "$(dirname "$0")/../.."

out=build/rtl_control/unit
mkdir -p "$out"
kit="${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref"
sram_models="$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
io_model="$kit/sg13g2_io/verilog/sg13g2_io.v"
own_files="rtl/tbc_spi_slave.sv rtl/tbc_registers.sv rtl/tbc_clocking.sv rtl/tbc_clock_mux.sv rtl/tbc_test_mux.sv rtl/tbc_core.sv rtl/prairie_tbc.sv"
stages_passed=0
stages_failed=0

stage_result() {
  if [ "$2" -eq 0 ]; then
    echo "PASS $1"
    stages_passed=$((stages_passed + 1))
  else
    echo "FAIL $1"
    stages_failed=$((stages_failed + 1))
  fi
}

# lint, errors anywhere and warnings in our own files fail
lint() {
  local name=$1
  shift
  verilator --lint-only -Wall --timescale 1ns/1ps "$@" >"$out/$name.log" 2>&1
  local own_warnings
  local errors
  own_warnings=$(grep -E '^%(Warning|Error)' "$out/$name.log" | grep -F -f <(printf '%s\n' $own_files) || true)
  errors=$(grep -E '^%Error' "$out/$name.log" | grep -v 'Exiting due to' || true)
  if [ -n "$errors" ] || [ -n "$own_warnings" ]; then
    grep -E '^%(Warning|Error)' "$out/$name.log" | grep -v -e sg13g2_sram -e LATCH | head -20
    return 1
  fi
  return 0
}

lint lint_core --top-module tbc_core rtl/tbc_*.sv tests/sim/kit_cells.sv $sram_models
stage_result "lint tbc_core" $?

# pads as their liberty view has them, which is what the flow reads; the kit's verilog view makes every
# pad pin inout and carries the supply pins that are left to the flow
cat >"$out/pad_views.sv" <<'PADS'
module sg13g2_IOPadIn (input pad, output p2c);
  assign p2c = pad;
endmodule
module sg13g2_IOPadOut16mA (input c2p, output pad);
  assign pad = c2p;
endmodule
module sg13g2_IOPadVdd ();
endmodule
module sg13g2_IOPadVss ();
endmodule
module sg13g2_IOPadIOVdd ();
endmodule
module sg13g2_IOPadIOVss ();
endmodule
PADS
lint lint_chip --top-module prairie_tbc rtl/*.sv tests/sim/kit_cells.sv $sram_models "$out/pad_views.sv"
stage_result "lint prairie_tbc" $?

# structure as the flow reads it: liberty views of the kit cells, then read_slang
yosys -q -l "$out/structure.log" -p "
  read_liberty -lib $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
  read_liberty -lib $kit/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib
  read_liberty -lib $kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib
  read_slang -D SYNTHESIS --keep-hierarchy --top prairie_tbc $(echo rtl/*.sv)
  hierarchy -check -top prairie_tbc
  proc
  opt_clean
  write_json $out/structure.json
" >/dev/null 2>&1
status=$?
if [ $status -eq 0 ]; then
  python3 - "$out/structure.json" <<'EOF'
import json
import sys

design = json.load(open(sys.argv[1]))["modules"]
errors = []


def module(prefix):
    names = [name for name in design if name == prefix or name.startswith(prefix + "$")]
    if len(names) != 1:
        errors.append(f"module {prefix}: found {names}")
        return None
    return design[names[0]]


def net(mod, name, bit=0):
    return mod["netnames"][name]["bits"][bit]


def pin(mod, cell, name, bit=0):
    return mod["cells"][cell]["connections"][name][bit]


def expect(what, got, wanted):
    if got != wanted:
        errors.append(f"{what}: {got} instead of {wanted}")


# chip ports and pads
chip = module("prairie_tbc")
ports = {
    "clk": ("input", 1), "rst_n": ("input", 1), "arm": ("input", 1), "done": ("output", 1),
    "test_mode": ("input", 1), "scan_en": ("input", 1), "spi_sck": ("input", 1), "spi_cs_n": ("input", 1),
    "spi_mosi": ("input", 1), "spi_miso": ("output", 1), "strobe_clk": ("input", 1), "strobe_valid": ("input", 1),
    "strobe_sample": ("input", 14), "strobe_i": ("input", 12), "strobe_q": ("input", 12), "rd_clk": ("output", 1),
    "rd_valid": ("output", 1), "rd_data": ("output", 8),
}
found = {name: (port["direction"], len(port["bits"])) for name, port in chip["ports"].items()}
expect("chip ports", found, ports)
expect("chip signal count", sum(width for _, width in found.values()), 60)

pads = set()
for name, (direction, width) in ports.items():
    for bit in range(width):
        cell = f"u_pad_{name}" if width == 1 else f"u_pad_{name}_{bit}"
        pads.add(cell)
        if cell not in chip["cells"]:
            errors.append(f"missing pad {cell}")
            continue
        kind = "sg13g2_IOPadIn" if direction == "input" else "sg13g2_IOPadOut16mA"
        core_pin = "p2c" if direction == "input" else "c2p"
        expect(f"{cell} type", chip["cells"][cell]["type"], kind)
        expect(f"{cell} pad", pin(chip, cell, "pad"), chip["ports"][name]["bits"][bit])
        expect(f"{cell} core side", pin(chip, cell, core_pin), pin(chip, "u_core", name, bit))

supplies = {"sg13g2_IOPadVdd": ["vdd_n0", "vdd_w0", "vdd_s0", "vdd_s1", "vdd_e0"],
            "sg13g2_IOPadVss": ["vss_n0", "vss_w0", "vss_s0", "vss_s1", "vss_e0"],
            "sg13g2_IOPadIOVdd": ["iovdd_s0", "iovdd_e0", "iovdd_e1"],
            "sg13g2_IOPadIOVss": ["iovss_s0", "iovss_e0", "iovss_e1"]}
for kind, names in supplies.items():
    for name in names:
        cell = "u_pad_" + name
        pads.add(cell)
        if cell not in chip["cells"]:
            errors.append(f"missing pad {cell}")
            continue
        expect(f"{cell} type", chip["cells"][cell]["type"], kind)
        expect(f"{cell} keep", chip["cells"][cell]["attributes"].get("keep") is not None, True)
expect("chip cells beyond the pads and u_core", sorted(set(chip["cells"]) - pads - {"u_core"}), [])

# clocking
clocking = module("tbc_clocking")
root = net(clocking, "clk_root")
previous = root
for index in range(6):
    cell = f"u_delay{index}"
    expect(f"{cell} type", clocking["cells"][cell]["type"], "sg13g2_dlygate4sd3_1")
    expect(f"{cell} input", pin(clocking, cell, "A"), previous)
    previous = pin(clocking, cell, "X")
shift = net(clocking, "shift_mode")
shift_drivers = [cell for cell in clocking["cells"].values()
                 if cell["type"] == "$and" and cell["connections"]["Y"] == [shift]]
expect("shift_mode driver", [sorted(cell["connections"]["A"] + cell["connections"]["B"]) for cell in shift_drivers],
       [sorted([net(clocking, "test_mode"), net(clocking, "scan_en")])])
taps = [root, pin(clocking, "u_delay1", "X"), pin(clocking, "u_delay3", "X"), pin(clocking, "u_delay5", "X")]
for group in range(4):
    cell = f"u_mux_group{group}"
    expect(f"{cell} a0", pin(clocking, cell, "a0"), root)
    expect(f"{cell} a1", pin(clocking, cell, "a1"), taps[group])
    expect(f"{cell} select", pin(clocking, cell, "select"), shift)
    expect(f"{cell} output", pin(clocking, cell, "clk_out"), net(clocking, f"clk_g{group}"))
test_mode = net(clocking, "test_mode")
for cell, a0, a1, output in [("u_mux_strobe", net(clocking, "strobe_clk_root"), net(clocking, "clk_g3"), "clk_strobe"),
                             ("u_mux_spi", net(clocking, "spi_sck_root"), net(clocking, "clk_g2"), "clk_spi"),
                             ("u_mux_port", pin(clocking, "u_rd_invert", "Y"), net(clocking, "clk_g0"), "clk_port")]:
    expect(f"{cell} a0", pin(clocking, cell, "a0"), a0)
    expect(f"{cell} a1", pin(clocking, cell, "a1"), a1)
    expect(f"{cell} select", pin(clocking, cell, "select"), test_mode)
    expect(f"{cell} output", pin(clocking, cell, "clk_out"), net(clocking, output))
expect("u_rd_invert type", clocking["cells"]["u_rd_invert"]["type"], "sg13g2_inv_1")
divider = net(clocking, "rd_divider")
divider_flops = [cell for cell in clocking["cells"].values() if "Q" in cell["connections"]
                 and cell["connections"]["Q"] == [divider]]
expect("rd divider flops", len(divider_flops), 1)
if divider_flops:
    expect("rd divider clock", divider_flops[0]["connections"]["CLK"], [net(clocking, "clk_g0")])
expect("u_rd_invert input", pin(clocking, "u_rd_invert", "A"), divider)
expect("rd_clk", net(clocking, "rd_clk"), divider)

for wrapper, cell_type, output in [("tbc_clock_mux", "sg13g2_mux2_2", "clk_out"), ("tbc_test_mux", "sg13g2_mux2_1", "y")]:
    for name in [name for name in design if name.startswith(wrapper + "$")]:
        mod = design[name]
        expect(f"{name} cells", {cell: mod["cells"][cell]["type"] for cell in mod["cells"]}, {"u_cell": cell_type})
        for kit_pin, port in [("A0", "a0"), ("A1", "a1"), ("S", "select"), ("X", output)]:
            expect(f"{name} {kit_pin}", pin(mod, "u_cell", kit_pin), net(mod, port))

# core: clocks, resets and readout muxes per unit
core = module("tbc_core")
g = [pin(core, "u_clocking", f"clk_g{group}") for group in range(4)]
core_reset = pin(core, "u_reset_core", "rst_sync_n")
acq_reset = pin(core, "u_reset_acq", "rst_sync_n")
strobe_reset = pin(core, "u_reset_strobe", "rst_sync_n")
hookup = [("u_fifo", "wr_clk", pin(core, "u_clocking", "clk_strobe")), ("u_fifo", "rd_clk", g[3]),
          ("u_fifo", "wr_rst_n", strobe_reset), ("u_fifo", "rd_rst_n", acq_reset),
          ("u_iq_correct", "clk", g[3]), ("u_iq_correct", "rst_n", acq_reset),
          ("u_moments", "clk", g[1]), ("u_moments", "rst_n", acq_reset),
          ("u_cordic", "clk_head", g[3]), ("u_cordic", "clk", g[2]), ("u_cordic", "rst_n", acq_reset),
          ("u_unwrap", "clk_head", g[2]), ("u_unwrap", "clk", g[1]), ("u_unwrap", "clk_tail", g[0]),
          ("u_unwrap", "rst_n", acq_reset),
          ("u_store", "clk", g[0]), ("u_store", "rst_n", core_reset),
          ("u_mbist", "clk", g[0]), ("u_mbist", "rst_n", core_reset),
          ("u_readout", "clk", g[0]), ("u_readout", "port_clk", pin(core, "u_clocking", "clk_port")),
          ("u_readout", "rst_n", core_reset), ("u_readout", "rd_phase", pin(core, "u_clocking", "rd_phase")),
          ("u_registers", "clk", g[2]), ("u_registers", "rst_n", core_reset),
          ("u_spi", "sck", pin(core, "u_clocking", "clk_spi")), ("u_spi", "rst_n", net(core, "rst_n")),
          ("u_reset_core", "clk", g[3]), ("u_reset_acq", "clk", g[3]),
          ("u_reset_strobe", "clk", pin(core, "u_clocking", "clk_strobe")),
          ("u_clocking", "rst_n", core_reset),
          ("u_iq_correct", "settings_load", pin(core, "u_registers", "shadow_load")),
          ("u_unwrap", "settings_load", pin(core, "u_registers", "shadow_load")),
          ("u_registers", "arm_accept", pin(core, "u_store", "arm_accept"))]
for cell, port, wanted in hookup:
    expect(f"{cell}.{port}", pin(core, cell, port), wanted)
expect("scan_out keep", core["netnames"]["scan_out"]["attributes"].get("keep") is not None, True)
expect("u_mux_rd_clk a0", pin(core, "u_mux_rd_clk", "a0"), pin(core, "u_clocking", "rd_clk"))
expect("u_mux_rd_clk a1", pin(core, "u_mux_rd_clk", "a1"), "0")
expect("u_mux_rd_clk select", pin(core, "u_mux_rd_clk", "select"), net(core, "test_mode"))
expect("u_mux_rd_clk y", pin(core, "u_mux_rd_clk", "y"), net(core, "rd_clk"))
for bit in range(8):
    cell = f"u_mux_rd_data{bit}"
    expect(f"{cell} a0", pin(core, cell, "a0"), pin(core, "u_readout", "rd_data", bit))
    expect(f"{cell} a1", pin(core, cell, "a1"), net(core, "scan_out", bit))
    expect(f"{cell} select", pin(core, cell, "select"), net(core, "test_mode"))
    expect(f"{cell} y", pin(core, cell, "y"), net(core, "rd_data", bit))
for error in errors:
    print("structure:", error)
sys.exit(1 if errors else 0)
EOF
  status=$?
else
  grep -i error "$out/structure.log" | head -5
fi
stage_result "structure" $status

# simulations, each check also run once with its expectation inverted, where it must fail
simulate() {
  local name=$1
  shift
  if ! iverilog -g2012 -DFUNCTIONAL -o "$out/$name.vvp" -s "$name" "$@" >"$out/$name.build.log" 2>&1; then
    grep -v sorry "$out/$name.build.log" | head -20
    return 1
  fi
  vvp -n "$out/$name.vvp" >"$out/$name.log" 2>&1
  grep -E '^(FAIL|read handshake)' "$out/$name.log" | head -20
  local summary
  summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$out/$name.log" | tail -1)
  echo "$name: ${summary:-no summary}"
  [[ "$summary" =~ ^([1-9][0-9]*)\ passed,\ 0\ failed$ ]] || return 1

  local names
  names=$(grep -o 'check("[a-z0-9_]*"' "tests/unit/$name.sv" | sed 's/check("//; s/"//' | sort -u)
  mkdir -p "$out/$name.break"
  printf '%s\n' $names | xargs -P 4 -I{} sh -c "vvp -n '$out/$name.vvp' +break={} > '$out/$name.break/{}.log' 2>&1"
  local blind=0
  for check_name in $names; do
    if ! grep -qE '^[0-9]+ passed, [1-9][0-9]* failed$' "$out/$name.break/$check_name.log"; then
      echo "$name: check $check_name did not fail on an inverted expectation"
      blind=1
    fi
  done
  echo "$name: $(printf '%s\n' $names | wc -l) checks each seen to fail on an inverted expectation"
  return $blind
}

simulate tbc_spi_registers_tb tests/unit/tbc_spi_registers_tb.sv rtl/tbc_spi_slave.sv rtl/tbc_registers.sv \
  rtl/tbc_synchronizer.sv rtl/tbc_reset_sync.sv
stage_result "tbc_spi_registers_tb" $?

simulate tbc_clocking_tb tests/unit/tbc_clocking_tb.sv rtl/tbc_clocking.sv rtl/tbc_clock_mux.sv tests/sim/kit_cells.sv
stage_result "tbc_clocking_tb" $?

simulate prairie_tbc_smoke_tb tests/unit/prairie_tbc_smoke_tb.sv rtl/*.sv tests/sim/kit_cells.sv $sram_models "$io_model"
stage_result "prairie_tbc_smoke_tb" $?

echo "run_control: $stages_passed passed, $stages_failed failed"
[ "$stages_failed" -eq 0 ]
