#!/usr/bin/env python3
"""I/O timing budgets of the pins, from the Trellis timing data and routed runs."""

import argparse
import json
import math
import re
import sys
from pathlib import Path

TRELLIS = Path("/usr/local/share/trellis/database/ECP5")
UI_PS = 2000  # 500 Mb/s on every LVDS pair
CORE_PS = 10000

# Figures that neither the Trellis data nor a routed run gives. Each one is a
# data sheet figure for 400 MHz on grade 8, as the ECP5 High-Speed I/O Interface
# technical note quotes it, or an assumption that the board, the MAC or the
# switch must then hold.
DATA_SHEET = "data sheet at 400 MHz"
RX_WINDOW_G8 = 320      # GDDRX2_RX.ECLK.Centered, setup and hold at the pins
TX_SKEW_G8 = 160        # GDDRX2_TX aligned, tDIA and tDIB
TAP_PS = 25
TAP_TOLERANCE = 0.20
BRIDGE_RESIDUAL = 100
MAC_SKEW = 200
BOARD_SKEW = 50
DUTY_CYCLE = 80
RX_JITTER = 50
TX_JITTER = 25
BANK_SKEW = 150
SWITCH_WINDOW = 200
SPI_BOARD = 1000
SPI_MASTER_SETUP = 5000
SPI_MASTER_MOSI = 5000
PAUSE_PULSE = 20000

# Delay taps of the design: the receive DELAYF load the vendor's ECLK_CENTERED and
# ECLKBRIDGE_CENTERED presets, the DELAYG of the forwarded clocks half a bit
RX_TAPS = {"mac_a": 11, "mac_b": 29}
TX_CLOCK_TAPS = 40

# Trained pairs. The map gives each edge to a tap, a tap beside an edge can pass
# its dwell by chance, and a cut run is completed from the bit width, so the
# centre is known to 2 taps.
TAP_MIN = TAP_PS * (1 - TAP_TOLERANCE)
TAP_MAX = TAP_PS * (1 + TAP_TOLERANCE)
CENTRE_TAPS = 2
DRIFT_PER_TAP = 2.5

# The centering rule takes an eye whose centre lies up to 4 taps below tap 0 and
# places the pair at tap 0. Beyond that it takes the next eye, a whole bit of delay
# line later, which the drift row would not cover.
CLAMP_TAPS = 4


class Missing(Exception):
    pass


def grade_cells(grade):
    path = TRELLIS / "timing" / f"speed_{grade}" / "cells.json"
    if not path.exists():
        raise Missing(f"Trellis timing data {path}")
    return json.loads(path.read_text())


def cell_entry(cells, cell, kind, **match):
    for entry in cells.get(cell, []):
        if entry["type"] != kind:
            continue
        if all(entry.get(key) == value for key, value in match.items()):
            return entry
    raise Missing(f"Trellis {cell} {kind} {match}")


def io_path(cells, cell, source, sink):
    entry = cell_entry(cells, cell, "IOPath", from_pin=source, to_pin=sink)
    return min(entry["rising"] + entry["falling"]), max(entry["rising"] + entry["falling"])


def trellis_figures(grade):
    cells = grade_cells(grade)
    iddr = cell_entry(cells, "IOLOGIC:MODE=IDDRX2F", "SetupHold", pin="DI")
    sync = cell_entry(cells, "SLOGICB", "SetupHold", pin="M0")
    fig = {
        "iddr_setup": max(iddr["setup"]),
        "iddr_hold": max(iddr["hold"]),
        "oddr_out": io_path(cells, "IOLOGIC:MODE=ODDRX2F", "ECLK", "IOLDO"),
        "lvds_out": io_path(cells, "PIO:IOTYPE=LVDS", "PADDO", "PAD"),
        "lvds_in": io_path(cells, "PIO:IOTYPE=LVDS", "PAD", "PADDI"),
        "cmos_in": io_path(cells, "PIO:IOTYPE=LVCMOS33", "PAD", "PADDI"),
        "cmos_out": io_path(cells, "PIO:IOTYPE=LVCMOS33", "PADDO", "PAD"),
        "ff_clk_q": io_path(cells, "SLOGICB", "CLK", "Q0"),
        "ff_window": max(sync["setup"]) + max(sync["hold"]),
    }
    return fig


def read_lpf(path):
    sites = {}
    for line in Path(path).read_text().splitlines():
        found = re.match(r'\s*LOCATE COMP "([^"]+)" SITE "([^"]+)";', line)
        if found:
            sites[found.group(1)] = found.group(2)
    return sites


def pin_banks(sites):
    iodb = json.loads((TRELLIS / "LFE5U-85F" / "iodb.json").read_text())
    package = iodb["packages"]["CABGA554"]
    banks = {(m["row"], m["col"], m["pio"]): m["bank"] for m in iodb["pio_metadata"]}
    result = {}
    for port, site in sites.items():
        pad = package.get(site)
        if pad is None:
            raise Missing(f"pin {site} of {port} in the package")
        result[port] = banks[(pad["row"], pad["col"], pad["pio"])]
    return result


class Run:
    """One routed run: report.json, routed.json and the netlist hash."""

    def __init__(self, folder):
        self.folder = Path(folder)
        for name in ("report.json", "routed.json", "inputs.hash"):
            if not (self.folder / name).exists():
                raise Missing(f"{self.folder / name}")
        self.report = json.loads((self.folder / "report.json").read_text())
        routed = json.loads((self.folder / "routed.json").read_text())
        module = next(iter(routed["modules"].values()))
        self.cells = module["cells"]
        self.nets = module["netnames"]
        self.netlist = (self.folder / "inputs.hash").read_text().split()[0][:12]
        self.timing = {}
        for net in self.report.get("detailed_net_timings", []):
            self.timing[net["net"]] = net
        if not self.timing:
            raise Missing(f"detailed net timings in {self.folder / 'report.json'}")

    def fmax(self, clock):
        entry = self.report["fmax"].get(f"$glbnet${clock}")
        if entry is None:
            raise Missing(f"fmax of {clock} in {self.folder}")
        return entry["achieved"], entry["constraint"]

    def route(self, net):
        if net not in self.nets:
            raise Missing(f"net {net} in {self.folder / 'routed.json'}")
        routing = self.nets[net]["attributes"].get("ROUTING", "")
        return [field for i, field in enumerate(routing.split(";")) if i % 3 == 1 and field]

    def delay_taps(self, port):
        cell = self.cells.get(f"{port}$tr_io$IOL")
        if cell is None:
            raise Missing(f"IOLOGIC of {port} in {self.folder}")
        value = cell["parameters"].get("DELAY.DEL_VALUE")
        if value is None:
            raise Missing(f"DELAY.DEL_VALUE of {port} in {self.folder / 'routed.json'}")
        return int(value, 2), cell["parameters"].get("DELAY.OUTDEL") == "ENABLED"

    def fabric_driven(self, bit):
        if not hasattr(self, "drivers"):
            self.drivers = {}
            for name, cell in self.cells.items():
                for pin, direction in cell.get("port_directions", {}).items():
                    if direction == "output":
                        for driven in cell["connections"].get(pin, []):
                            self.drivers[driven] = (name, cell["type"])
        # the packer drives its constant nets from LUTs of its own, $PACKER_GND and $PACKER_VCC
        driver = self.drivers.get(bit)
        return (driver is not None and not driver[0].startswith("$PACKER_")
                and driver[1] in ("TRELLIS_SLICE", "TRELLIS_FF", "TRELLIS_COMB"))

    def delay_controls(self, port):
        """Control pins of the IOLOGIC delay that no fabric cell drives"""
        connections = self.cells[f"{port}$tr_io$IOL"]["connections"]
        tied = []
        for pin in ("LOADN", "MOVE", "DIRECTION"):
            bits = connections.get(pin, [])
            if len(bits) != 1 or not isinstance(bits[0], int) or not self.fabric_driven(bits[0]):
                tied.append(pin)
        return tied

    def bel(self, port):
        return self.cells[f"{port}$tr_io$IOL"]["attributes"]["NEXTPNR_BEL"]

    def net_delay(self, net):
        entry = self.timing.get(net)
        if entry is None:
            raise Missing(f"timing of net {net} in {self.folder / 'report.json'}")
        delays = [endpoint["delay"][1] for endpoint in entry["endpoints"]]
        return round(1000 * min(delays)), round(1000 * max(delays))


def ps(value):
    return f"{value:,.0f}"


def check_receive(run, device):
    clock_pips = run.route(f"{device}_clk$TRELLIS_IO_IN")
    bridged = any("ECLKBRIDGECS" in pip for pip in clock_pips)
    if bridged != (device == "mac_b"):
        raise Missing(f"{device} clock route with{'out' if device == 'mac_b' else ''} the ECLKBRIDGECS")
    pclk = next((f"{m.group(1)}_{m.group(2)}" for pip in clock_pips
                 if (m := re.search(r"G_J(PCLKT\d)(\d)", pip))), None)
    if pclk is None:
        raise Missing(f"PCLK wire of {device}_clk")
    for lane in range(8):
        port = f"{device}_data[{lane}]"
        taps, outdel = run.delay_taps(port)
        if taps != RX_TAPS[device] or outdel:
            raise Missing(f"{port} DELAYF loading {RX_TAPS[device]} taps on the input, routed {taps}")
        # a DELAYG leaves LOADN, MOVE and DIRECTION on the packer's constant net
        tied = run.delay_controls(port)
        if tied:
            raise Missing(f"{port} DELAYF stepped from the fabric, routed with {', '.join(tied)} "
                          f"not driven by a fabric cell")
        # pad, delay line and IDDRX2F input stay inside the I/O tile
        route = run.route(f"{port}$TRELLIS_IO_IN")
        local = r"_(J?PADDI|INDD|J?DI)[A-D](_PIO|_IOLOGIC)?$"
        if not route or not all(re.search(local, end) for pip in route for end in pip.split("->")):
            raise Missing(f"{port} on the dedicated wires of its I/O tile, routed {route}")
    return pclk, bridged


def check_transmit(run, banks):
    for link in range(2):
        taps, outdel = run.delay_taps(f"sw{link}_clk")
        if taps != TX_CLOCK_TAPS or not outdel:
            raise Missing(f"sw{link}_clk DELAYG of {TX_CLOCK_TAPS} taps on the output, routed {taps}")
        for pair in range(8):
            taps, _ = run.delay_taps(f"sw{link}_data[{pair}]")
            if taps != 0:
                raise Missing(f"sw{link}_data[{pair}] without a delay, routed {taps}")
    # every transmit IOLOGIC hangs on the bank edge clock of its own pin, and both
    # bank nets come from the one bridged edge clock
    served = {}
    for bank in (2, 3):
        for pip in run.route(f"tx_eclk$eclk{bank}_0"):
            found = re.match(r"(X\d+/Y\d+)/0_0_ECLK([AC])->0_0_ECLK\2_IOLOGIC", pip)
            if found:
                served[f"{found.group(1)}/IOLOGIC{found.group(2)}"] = bank
    for link in range(2):
        for port in [f"sw{link}_clk"] + [f"sw{link}_data[{pair}]" for pair in range(8)]:
            if served.get(run.bel(port)) != banks[port]:
                raise Missing(f"{port} on the bank {banks[port]} edge clock")
    if not any("G_JBRGECLK0" in pip for pip in run.route("tx_eclk")):
        raise Missing("tx_eclk through the right ECLKBRIDGECS")


def margin_table(title, rows):
    """rows: (term, figure in ps or None when it enters no sum, figure as shown, source)"""
    total = 0
    lines = [f".. list-table:: {title}", "   :header-rows: 1", "   :widths: 38 12 50", "",
             "   * - Term", "     - Each side (ps)", "     - Source"]
    for term, figure, shown, source in rows:
        if figure is not None:
            total += figure
        lines += [f"   * - {term}", f"     - {shown}", f"     - {source}"]
    lines += ["   * - Margin", f"     - **{ps(total)}**", "     - sum of the rows above", ""]
    return lines, total


def signed(value):
    return f"+{ps(value)}" if value > 0 else f"-{ps(-value)}"


def receive_window(grade, fig):
    if grade == 8:
        return RX_WINDOW_G8, DATA_SHEET + ", GDDRX2_RX.ECLK.Centered"
    ratio = (fig[7]["iddr_setup"] + fig[7]["iddr_hold"]) / (fig[8]["iddr_setup"] + fig[8]["iddr_hold"])
    return round(RX_WINDOW_G8 * ratio), (f"assumed: the grade 8 figure scaled by the Trellis IDDRX2F "
                                         f"window of grade 7 against grade 8 ({ratio:.3f})")


def receive_rows(grade, fig, run, device):
    pclk, bridged = check_receive(run, device)
    clock = "rx_a_clk" if device == "mac_a" else "rx_b_clk"
    achieved, target = run.fmax(clock)
    window, window_source = receive_window(grade, fig)
    f = fig[grade]
    taps = RX_TAPS[device]
    rows = [
        ("Half unit interval (500 Mb/s)", UI_PS // 2, ps(UI_PS // 2), "requirements"),
        ("IDDRX2F setup and hold at the pins, centered clock", -window, signed(-window), window_source),
        ("IDDRX2F setup and hold at the primitive", None,
         f"{f['iddr_setup']} and {f['iddr_hold']}", "Trellis timing data, part of the pin figure"),
        ("Data path delay", None, "in the pin figure",
         f"routed report: pad, delay line and IDDRX2F on the wires of the I/O tile, LVDS input buffer "
         f"{f['lvds_in'][1]} ps (Trellis)"),
        (f"DELAYF tap delay on the data, preset of {taps} taps", None, f"{taps * TAP_PS} nominal",
         f"routed report: a DELAYF on every pair, stepped from the fabric and loading {taps} taps, "
         f"the vendor's {'ECLKBRIDGE_CENTERED' if bridged else 'ECLK_CENTERED'} preset; "
         f"{TAP_PS} ps a tap is assumed"),
        ("Clock insertion delay", None, "in the pin figure",
         f"routed report: {pclk}" + (" to the left ECLKBRIDGECS" if bridged else "")
         + " to ECLKSYNCB to the bank edge clock"),
    ]
    if bridged:
        rows.append(("ECLKBRIDGECS delay left after the 18 extra taps", -BRIDGE_RESIDUAL,
                     signed(-BRIDGE_RESIDUAL), "assumed: no published figure of the bridge delay was found"))
    rows += [
        ("MAC clock-to-data skew at its pins", -MAC_SKEW, signed(-MAC_SKEW),
         f"assumed: the MAC places every clock edge {ps(UI_PS // 2)} ± {MAC_SKEW} ps after "
         f"the data transition"),
        ("Board skew, clock pair to data pair", -BOARD_SKEW, signed(-BOARD_SKEW),
         "assumed: every pair matched to its clock pair within about 7 mm"),
        ("Forwarded clock duty cycle", -DUTY_CYCLE, signed(-DUTY_CYCLE),
         "assumed: 48 to 52 %, both edges sample"),
        ("Jitter between clock and data", -RX_JITTER, signed(-RX_JITTER),
         f"assumed: {2 * RX_JITTER} ps peak to peak not common to both"),
        ("IDDRX2F outputs into the fabric", None, "timed",
         f"routed report: {clock} {achieved:.2f} MHz against {target:.0f} MHz"),
    ]
    return rows


def trained_rows(grade, fig, run, device):
    """A pair placed at the centre of its measured eye, by the rule of the bring-up document"""
    window, _ = receive_window(grade, fig)
    clock = "rx_a_clk" if device == "mac_a" else "rx_b_clk"
    achieved, target = run.fmax(clock)
    eye = UI_PS - 2 * (window + DUTY_CYCLE + RX_JITTER)
    skews = MAC_SKEW + BOARD_SKEW + (BRIDGE_RESIDUAL if device == "mac_b" else 0)
    preset = RX_TAPS[device]
    centre = round(CENTRE_TAPS * TAP_MAX)
    rounding = round(0.5 * TAP_MAX)
    rows = [
        ("Half the predicted eye", eye // 2, ps(eye // 2),
         f"assumed, as the rows it comes from: a bit of {ps(UI_PS)} ps less twice the pin window, "
         f"the duty cycle and the jitter of the preset table leaves {ps(eye)} ps, "
         f"{eye / TAP_PS:.0f} taps of {TAP_PS} ps"),
        ("MAC clock placement, board skew" + (", bridge residual" if device == "mac_b" else ""),
         None, "in the tap", f"measured by the sweep: they move the eye by up to {skews} ps and the pair "
         f"is placed at its centre"),
        ("Centre found from the map", -centre, signed(-centre),
         f"assumed: {CENTRE_TAPS} taps of at most {TAP_MAX:.0f} ps ({TAP_PS} ps ± "
         f"{round(100 * TAP_TOLERANCE)} %): each edge to a tap, a tap beside it passing by chance, "
         f"a cut run completed from the bit width"),
        ("Centre rounded to a whole tap", -rounding, signed(-rounding),
         f"assumed: 0.5 tap of at most {TAP_MAX:.0f} ps"),
    ]
    below = skews - preset * TAP_MIN
    if below > CLAMP_TAPS * TAP_MIN:
        raise Missing(f"{device} trained budget: the skews can put the centre {below:.0f} ps below tap 0, "
                      f"more than the {CLAMP_TAPS} taps the centering rule places at tap 0")
    if below > 0:
        rows.append(("Centre below tap 0, placed at tap 0", -round(below), signed(-round(below)),
                     f"assumed: {skews} ps of skew against the preset of {preset} taps of {TAP_MIN:.0f} ps"))
    added = math.ceil(skews / TAP_MIN + CENTRE_TAPS + 0.5)
    drift = math.ceil(added * DRIFT_PER_TAP)
    rows += [
        (f"Drift of the delay added to the preset, {added} taps", -drift, signed(-drift),
         f"assumed: {DRIFT_PER_TAP} ps a tap over temperature and supply after training; "
         f"{skews} ps of skew in taps of {TAP_MIN:.0f} ps, the centre error and the rounding"),
        ("IDDRX2F outputs into the fabric", None, "timed",
         f"routed report: {clock} {achieved:.2f} MHz against {target:.0f} MHz"),
    ]
    return rows


def transmit_rows(grade, fig, run, link, far_bank):
    f = fig[grade]
    out8 = fig[8]["oddr_out"][1] + fig[8]["lvds_out"][1]
    out = f["oddr_out"][1] + f["lvds_out"][1]
    spread = (f["oddr_out"][1] - f["oddr_out"][0]) + (f["lvds_out"][1] - f["lvds_out"][0])
    if grade == 8:
        skew, skew_source = TX_SKEW_G8, DATA_SHEET + ", GDDRX2_TX aligned, tDIA and tDIB"
    else:
        skew = round(TX_SKEW_G8 * out / out8)
        skew_source = (f"assumed: the grade 8 figure scaled by the Trellis ODDRX2F and LVDS output delay "
                       f"of grade 7 against grade 8 ({out / out8:.3f})")
    tolerance = round(TX_CLOCK_TAPS * TAP_PS * TAP_TOLERANCE)
    achieved, target = run.fmax("tx_clk")
    rows = [
        ("Half unit interval (500 Mb/s)", UI_PS // 2, ps(UI_PS // 2), "requirements"),
        ("Clock-to-data skew at the pins, aligned outputs", -skew, signed(-skew), skew_source),
        (f"DELAYG tap delay on the clock, {TX_CLOCK_TAPS} taps", -tolerance, signed(-tolerance),
         f"routed report: {TX_CLOCK_TAPS} taps on sw{link}_clk; assumed {TAP_PS} ps a tap, "
         f"{ps(TX_CLOCK_TAPS * TAP_PS)} ps nominal, ± {round(100 * TAP_TOLERANCE)} %"),
        ("Output path, the same cells for clock and data", -spread, signed(-spread),
         f"Trellis timing data: ODDRX2F ECLK to IOLDO {ps(f['oddr_out'][0])} to {ps(f['oddr_out'][1])} ps, "
         f"LVDS output {ps(f['lvds_out'][0])} to {ps(f['lvds_out'][1])} ps"),
    ]
    if far_bank:
        rows.append(("Edge clock skew, bank 2 to bank 3", -BANK_SKEW, signed(-BANK_SKEW),
                     "assumed; routed report: one bridged edge clock feeds both banks"))
    else:
        rows.append(("Clock insertion delay", None, "in the pin figure",
                     "routed report: the clock and these pairs on one bank edge clock"))
    rows += [
        ("Board skew, clock pair to data pair", -BOARD_SKEW, signed(-BOARD_SKEW),
         "assumed: every pair matched to its clock pair within about 7 mm"),
        ("Jitter across the clock-to-data offset", -TX_JITTER, signed(-TX_JITTER),
         "assumed: PLL_T jitter over 1 ns"),
        ("Switch input setup and hold", -SWITCH_WINDOW, signed(-SWITCH_WINDOW),
         "assumed: what the switch must hold"),
        ("Fabric into the ODDRX2F", None, "timed",
         f"routed report: tx_clk {achieved:.2f} MHz against {target:.0f} MHz"),
    ]
    return rows


def spi_rows(grade, fig, run):
    f = fig[grade]
    sclk = run.net_delay("spi_sclk$TRELLIS_IO_IN")
    mosi = run.net_delay("spi_mosi$TRELLIS_IO_IN")
    miso = run.net_delay("spi_miso$TRELLIS_IO_OUT")
    path_skew = abs(mosi[1] - sclk[0]) + (f["cmos_in"][1] - f["cmos_in"][0])
    read = [
        ("Read: half SCLK period at 10 MHz", 50000, ps(50000), "interface, section Timing"),
        ("SCLK input buffer", -f["cmos_in"][1], signed(-f["cmos_in"][1]), "Trellis timing data, LVCMOS33"),
        ("SCLK route to its synchronizer", -sclk[1], signed(-sclk[1]), "routed report"),
        ("Synchronizer, edge detect and shift register", -3 * CORE_PS, signed(-3 * CORE_PS),
         "RTL: three core_clk edges at most"),
        ("MISO register clock to output", -f["ff_clk_q"][1], signed(-f["ff_clk_q"][1]), "Trellis timing data"),
        ("MISO route to its pad", -miso[1], signed(-miso[1]), "routed report"),
        ("MISO output buffer, 8 mA", -f["cmos_out"][1], signed(-f["cmos_out"][1]),
         "Trellis timing data, LVCMOS33, one figure for every drive and load"),
        ("Board, SCLK and MISO traces", -2 * SPI_BOARD, signed(-2 * SPI_BOARD),
         f"assumed: {ps(SPI_BOARD)} ps each"),
        ("Master input setup", -SPI_MASTER_SETUP, signed(-SPI_MASTER_SETUP), "assumed"),
    ]
    write = [
        ("Write: half SCLK period at 20 MHz", 25000, ps(25000), "interface, section Timing"),
        ("Master MOSI change after the falling edge", -SPI_MASTER_MOSI, signed(-SPI_MASTER_MOSI), "assumed"),
        ("Sampling uncertainty of core_clk", -CORE_PS, signed(-CORE_PS), "RTL: one core_clk period"),
        ("MOSI against SCLK, routes and input buffers", -path_skew, signed(-path_skew),
         f"routed report: MOSI {mosi[1]} ps, SCLK {sclk[0]} ps; Trellis input buffer spread"),
        ("Board skew, SCLK to MOSI", -SPI_BOARD // 2, signed(-SPI_BOARD // 2), "assumed"),
    ]
    return read, write


def board_rows(grade, fig, run):
    f = fig[grade]
    outputs = [f"status[{i}]" for i in range(4)] + ["irq_n", "spi_miso"]
    routes = {port: run.net_delay(f"{port}$TRELLIS_IO_OUT")[1] for port in outputs}
    worst = max(routes, key=routes.get)
    to_pin = f["ff_clk_q"][1] + routes[worst] + f["cmos_out"][1]
    pause = [run.net_delay(f"sw_pause[{link}]$TRELLIS_IO_IN") for link in range(2)]
    pause_low, pause_high = max(pause, key=lambda route: route[1] - route[0])
    rows = [
        ("Status, irq_n, MISO: one core_clk period", CORE_PS, ps(CORE_PS),
         "clock crossing bound: a pin follows its register within a cycle"),
        ("Register clock to output", -f["ff_clk_q"][1], signed(-f["ff_clk_q"][1]), "Trellis timing data"),
        (f"Worst route to a pad ({worst})", -routes[worst], signed(-routes[worst]),
         "routed report: " + ", ".join(f"{port} {ps(value)}" for port, value in routes.items())),
        ("Output buffer, 8 mA", -f["cmos_out"][1], signed(-f["cmos_out"][1]), "Trellis timing data"),
    ]
    pause_rows = [
        ("Pause: shortest pulse the switch gives", PAUSE_PULSE, ps(PAUSE_PULSE),
         "assumed: a pause lasts at least two core_clk periods"),
        ("Period of the slower sampling clock, core_clk", -CORE_PS, signed(-CORE_PS),
         "specification, section Clocks"),
        ("Route spread to the three synchronizers of a link", -(pause_high - pause_low),
         signed(-(pause_high - pause_low)), f"routed report: {ps(pause_low)} to {ps(pause_high)}"),
        ("Input buffer spread", -(f["cmos_in"][1] - f["cmos_in"][0]),
         signed(-(f["cmos_in"][1] - f["cmos_in"][0])), "Trellis timing data, LVCMOS33"),
        ("Synchronizer flop setup and hold", -f["ff_window"], signed(-f["ff_window"]), "Trellis timing data"),
    ]
    return rows, to_pin, pause_rows


def document(runs, fig, banks):
    out = [".. Generated by flow/io_budget.py, do not edit by hand.", ""]
    summary = []
    for grade in (8, 7):
        run = runs[grade]
        out += [f"Grade {grade}", "~~~~~~~" + "~" * len(str(grade)), "",
                f"Run: grade {grade}, seed {run.seed}, netlist {run.netlist} (first digits of its sha256).", ""]
        for device, name in (("mac_a", "MAC A receive"), ("mac_b", "MAC B receive")):
            lines, total = margin_table(f"{name} at the preset, grade {grade}",
                                        receive_rows(grade, fig, run, device))
            out += lines
            summary.append((f"{name} at the preset", grade, total))
            lines, total = margin_table(f"{name} trained, grade {grade}", trained_rows(grade, fig, run, device))
            out += lines
            summary.append((f"{name} trained", grade, total))
        check_transmit(run, banks)
        for link in range(2):
            rows = transmit_rows(grade, fig, run, link, far_bank=False)
            label = f"Switch link {link}" + (", pairs in bank 2" if link == 1 else "")
            lines, total = margin_table(f"{label}, grade {grade}", rows)
            out += lines
            summary.append((label, grade, total))
        lines, total = margin_table(f"Switch link 1, sw1_data[7] in bank 3, grade {grade}",
                                    transmit_rows(grade, fig, run, 1, far_bank=True))
        out += lines
        summary.append(("Switch link 1, sw1_data[7]", grade, total))
        read, write = spi_rows(grade, fig, run)
        lines, total = margin_table(f"SPI read, grade {grade}", read)
        out += lines
        summary.append(("SPI read at 10 MHz", grade, total))
        lines, total = margin_table(f"SPI write, grade {grade}", write)
        out += lines
        summary.append(("SPI write at 20 MHz", grade, total))
        rows, _, pause_rows = board_rows(grade, fig, run)
        lines, total = margin_table(f"Status, interrupt and MISO outputs, grade {grade}", rows)
        out += lines
        summary.append(("Status, irq_n, MISO outputs", grade, total))
        lines, total = margin_table(f"Pause inputs, grade {grade}", pause_rows)
        out += lines
        summary.append(("Pause inputs", grade, total))

    # margins of both grades side by side, ahead of the tables
    names = list(dict.fromkeys(name for name, _, _ in summary))
    margin = {(name, grade): total for name, grade, total in summary}
    head = [".. list-table:: Margins (ps)", "   :header-rows: 1",
            "   :widths: 50 25 25", "", "   * - Interface", "     - Grade 8", "     - Grade 7"]
    for name in names:
        head += [f"   * - {name}", f"     - {ps(margin[(name, 8)])}", f"     - {ps(margin[(name, 7)])}"]
    return out[:2] + head + [""] + out[2:], summary


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--run8", required=True, help="routed run folder of grade 8")
    parser.add_argument("--run7", required=True, help="routed run folder of grade 7")
    parser.add_argument("--lpf", default="constraints/marettimo.lpf")
    parser.add_argument("--output", required=True, help="generated reStructuredText")
    parser.add_argument("--check", help="document whose generated block must equal the output")
    args = parser.parse_args()

    try:
        fig = {grade: trellis_figures(grade) for grade in (8, 7)}
        banks = pin_banks(read_lpf(args.lpf))
        runs = {}
        for grade, folder in ((8, args.run8), (7, args.run7)):
            runs[grade] = Run(folder)
            found = re.search(r"g(\d)_s(\d+)", str(Path(folder).resolve()))
            if found is None or int(found.group(1)) != grade:
                raise Missing(f"grade {grade} run folder named g{grade}_sN, got {folder}")
            runs[grade].seed = int(found.group(2))
        lines, summary = document(runs, fig, banks)
    except Missing as missing:
        print(f"FAIL missing figure: {missing}", file=sys.stderr)
        return 1

    text = "\n".join(lines) + "\n"
    Path(args.output).write_text(text)
    for name, grade, total in summary:
        print(f"grade {grade}  {name:32s} {total:8,d} ps")
    negative = [entry for entry in summary if entry[2] < 0]
    for name, grade, total in negative:
        print(f"MISS grade {grade} {name}: margin {total} ps")

    if args.check:
        doc = Path(args.check).read_text()
        begin = doc.find(lines[0])
        end = doc.find(".. End of the generated budget tables.")
        if begin < 0 or end < 0 or doc[begin:end] != text:
            print(f"FAIL {args.check} does not hold the tables of this run; copy {args.output} into it")
            return 1
        print(f"{args.check} holds the tables of this run")
    return 1 if negative else 0


if __name__ == "__main__":
    sys.exit(main())
