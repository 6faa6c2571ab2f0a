#!/usr/bin/env python3
"""Hold cells by class as a share of the standard-cell area of a database (run under openroad -python)."""

import argparse
import json
import os
import re
import statistics
import sys
from collections import Counter, defaultdict
from pathlib import Path

# Standard cells by master type. Fill and decap (CORE_SPACER), taps, endcaps, pads, macros,
# covers and rings are left out.
STANDARD_CELL_TYPES = ("CORE", "CORE_TIEHIGH", "CORE_TIELOW", "CORE_ANTENNACELL", "CORE_FEEDTHRU")
# The spare groups for metal-only fixes are left out too, so that they do not dilute the share.
SPARE_PREFIX = "spare_"


def spare_used(inst):
    """A spare drives a load, or a tie cell a pin outside its own group: a metal fix uses it as logic."""
    group = inst.getName().rsplit("_", 1)[0]
    for iterm in inst.getITerms():
        if not iterm.isOutputSignal() or iterm.getNet() is None:
            continue
        loads = [load for load in iterm.getNet().getITerms() if load.isInputSignal()]
        if inst.getMaster().getName() in ("sg13g2_tielo", "sg13g2_tiehi"):
            return any(not load.getInst().getName().startswith(group + "_") for load in loads)
        return bool(loads)
    return False

CLOCKS = ("core_clk", "rp3_rx_clk", "cpri_rx_clk", "rp3_tx_clk", "cpri_tx_clk")
RECEIVE_PORTS = {"rp3_rx_": "rp3_rx_clk", "cpri_rx_": "cpri_rx_clk"}

# Transmit delay chains of rtl/output_delay.sv on the 18 transmit outputs: six cells on each RP3 output
# and five on each CPRI output
CHAIN_CELL = re.compile(r"^(g_tx_delay\\?\[\d+\\?\]\.u_(?:rp3|cpri)_tx_data|u_(?:rp3|cpri)_tx_k_delay)\.g_stage\\?\[(\d+)\\?\]\.u_cell$")
CHAINS = 18
CHAIN_STAGES = {"rp3": 6, "cpri": 5}


def chain_stages(chain):
    """Cells in the named transmit delay chain."""
    return CHAIN_STAGES["rp3" if "u_rp3_" in chain else "cpri"]

DELAY_CELL = re.compile(r"^sg13g2_dlygate")
PASS_THROUGH = re.compile(r"^sg13g2_(buf|inv|dlygate)")
LOCKUP = "sg13g2_dllrq_1"

CLASSES = {
    "domain": "repair, paths inside one clock domain",
    "sram": "repair, SRAM inputs",
    "scan": "repair, scan D pins in shift",
    "crossing": "repair, paths between domains in shift",
    "chain": "transmit delay chains",
    "eco": "added by the ECO stage",
}

# A repair cell whose cone passes more nets than this cannot be classed with confidence.
CONE_LIMIT = 4000


def fail(message):
    print(f"hold_share: FAIL: {message}")
    sys.exit(1)


def excluded_kind(master_type):
    if master_type.startswith("BLOCK"):
        return "macros"
    if master_type.startswith("PAD"):
        return "pads"
    if master_type.startswith("COVER") or master_type == "RING":
        return "covers"
    if master_type == "CORE_SPACER":
        return "fill and decap"
    if master_type == "CORE_WELLTAP" or master_type.startswith("ENDCAP"):
        return "taps and endcaps"
    return "other (" + master_type + ")"


def read_block(odb, path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    chip = db.getChip()
    block = chip.getBlock() if chip else None
    if block is None:
        fail(f"{path} holds no design")
    return block


def output_net(inst):
    for iterm in inst.getITerms():
        if iterm.isOutputSignal() and iterm.getNet() is not None:
            return iterm.getNet()
    return None


def input_nets(inst):
    return [iterm.getNet() for iterm in inst.getITerms()
            if iterm.isInputSignal() and iterm.getNet() is not None and iterm.getMTerm().getSigType() != "CLOCK"]


def driver_of(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def is_register(inst):
    master = inst.getMaster()
    return not master.isBlock() and any(term.getSigType() == "CLOCK" for term in master.getMTerms())


class Design:
    def __init__(self, block, prefixes):
        self.block = block
        self.prefixes = prefixes
        self.domain = {}
        self.trace_clocks()

    def is_repair(self, inst):
        return inst.getName().startswith(self.prefixes)

    def passes(self, inst):
        master = inst.getMaster().getName()
        return self.is_repair(inst) or (PASS_THROUGH.match(master) and not CHAIN_CELL.match(inst.getName()))

    def trace_clocks(self):
        """Clock domain of every register, SRAM and clock gate, traced from the clock ports."""
        for clock in CLOCKS:
            port = self.block.findBTerm(clock)
            if port is None or port.getNet() is None:
                fail(f"no clock port {clock}")
            seen = set()
            nets = [port.getNet()]
            while nets:
                net = nets.pop()
                if net is None or net.getId() in seen:
                    continue
                seen.add(net.getId())
                for iterm in net.getITerms():
                    inst = iterm.getInst()
                    master = inst.getMaster()
                    term = iterm.getMTerm()
                    if master.getType().startswith("PAD"):
                        if term.getName() == "pad" and inst.findITerm("p2c") is not None:
                            nets.append(inst.findITerm("p2c").getNet())
                        continue
                    if iterm.isOutputSignal() or master.getType().startswith("COVER"):
                        continue
                    if term.getSigType() == "CLOCK":
                        self.domain.setdefault(inst.getName(), set()).add(clock)
                        if not master.isBlock() and term.getName() == "CLK" and master.findMTerm("GCLK"):
                            nets.append(inst.findITerm("GCLK").getNet())
                        continue
                    if master.getType() == "CORE_ANTENNACELL":
                        continue
                    nets.append(output_net(inst))
        if not self.domain:
            fail("no register is reached from the clock ports")

    def domains_of(self, inst):
        return self.domain.get(inst.getName(), set())

    def endpoints(self, net):
        """Timing endpoints reached forward from a net, through buffers and combinational logic."""
        found = []
        seen = set()
        start = net
        nets = [net]
        while nets and len(seen) < CONE_LIMIT:
            net = nets.pop()
            if net.getId() in seen:
                continue
            seen.add(net.getId())
            for bterm in net.getBTerms():
                found.append(("port", bterm.getName(), None))
            for iterm in net.getITerms():
                if not iterm.isInputSignal():
                    continue
                inst = iterm.getInst()
                master = inst.getMaster()
                pin = iterm.getMTerm().getName()
                if master.isBlock():
                    found.append(("sram", inst.getName(), pin))
                elif master.getType().startswith("PAD"):
                    found.append(("port", inst.getName(), pin))
                elif master.getType() == "CORE_ANTENNACELL":
                    continue
                elif is_register(inst):
                    found.append(("register", inst.getName(), pin))
                elif output_net(inst) is not None:
                    nets.append(output_net(inst))
        if nets:
            fail(f"the fan-out cone of {start.getName()} passes {CONE_LIMIT} nets")
        return found

    def launchers(self, net):
        """Clock domains of the nearest registers, SRAMs and receive ports in a net's fan-in cone.

        Walking back level by level, the first level that holds a launch point gives the shortest paths,
        which are the ones that need hold delay.
        """
        seen = set()
        level = [net]
        while level:
            found = set()
            following = []
            for net in level:
                if net is None or net.getId() in seen:
                    continue
                seen.add(net.getId())
                for bterm in net.getBTerms():
                    for prefix, clock in RECEIVE_PORTS.items():
                        if bterm.getName().startswith(prefix):
                            found.add(clock)
                driver = driver_of(net)
                if driver is None:
                    continue
                inst = driver.getInst()
                master = inst.getMaster()
                if master.isBlock() or is_register(inst):
                    found |= self.domains_of(inst)
                elif master.getType().startswith("PAD"):
                    following.extend(iterm.getNet() for iterm in inst.getITerms() if iterm.getMTerm().getName() == "pad")
                else:
                    following.extend(input_nets(inst))
            if found:
                return found
            if len(seen) > CONE_LIMIT:
                fail(f"the fan-in cone of {net.getName()} passes {CONE_LIMIT} nets")
            level = following
        return set()

    def chain_input(self, inst):
        """First net ahead of a run of repair cells that ends at this one."""
        net = input_nets(inst)[0] if input_nets(inst) else None
        while net is not None:
            driver = driver_of(net)
            if driver is None or not self.is_repair(driver.getInst()):
                return net
            nets = input_nets(driver.getInst())
            net = nets[0] if nets else None
        return None

    def classify(self, inst):
        """Class and clock domain of a repair cell from what its path ends at."""
        net = output_net(inst)
        if net is None:
            return "domain", None
        ends = self.endpoints(net)
        if any(kind == "sram" for kind, _, _ in ends):
            return "sram", None
        registers = [(name, pin) for kind, name, pin in ends if kind == "register"]
        masters = {name: self.block.findInst(name).getMaster().getName() for name, _ in registers}
        if any(pin == "SCD" or (masters[name] == LOCKUP and pin == "D") for name, pin in registers):
            return "scan", None
        capture = set()
        for name, _ in registers:
            capture |= self.domain.get(name, set())
        start = self.launchers(self.chain_input(inst)) if self.chain_input(inst) is not None else set()
        if capture and start and capture.isdisjoint(start):
            return "crossing", None
        # A cell whose nearest launch points lie in its own domain and another is counted here, because
        # func needs it too.
        domain = sorted(capture & start or capture or start or {"unclocked"})[0]
        return "domain", domain + (" (mixed)" if start - capture else "")

    def trace_back(self, iterm):
        """Driver of a pin behind repair cells and buffers, and the repair cells passed on the way."""
        cells = 0
        net = iterm.getNet()
        while net is not None:
            driver = driver_of(net)
            if driver is None:
                return None, cells
            inst = driver.getInst()
            if not self.passes(inst):
                return inst, cells
            if self.is_repair(inst):
                cells += 1
            nets = input_nets(inst)
            net = nets[0] if nets else None
        return None, cells


def clock_net(inst):
    for iterm in inst.getITerms():
        if iterm.getMTerm().getSigType() == "CLOCK":
            return iterm.getNet()
    return None


def scan_hops(design):
    """Hold cells on the scan hops, split by whether both ends hang on one clock-tree leaf."""
    hops = {"same leaf": [0, 0], "other leaf": [0, 0], "lockup": [0, 0]}
    for inst in design.block.getInsts():
        scan_in = inst.findITerm("SCD")
        if scan_in is None or scan_in.getNet() is None:
            continue
        driver, cells = design.trace_back(scan_in)
        if driver is None or not is_register(driver):
            continue
        if driver.getMaster().getName() == LOCKUP:
            kind = "lockup"
        elif clock_net(driver) is not None and clock_net(driver) == clock_net(inst):
            kind = "same leaf"
        else:
            kind = "other leaf"
        hops[kind][0] += 1
        hops[kind][1] += cells
    for inst in design.block.getInsts():
        if inst.getMaster().getName() == LOCKUP and inst.findITerm("D").getNet() is not None:
            _, cells = design.trace_back(inst.findITerm("D"))
            hops["lockup"][1] += cells
    return hops


def sram_pins(design):
    """Repair cells ahead of each driven SRAM input pin."""
    spread = Counter()
    for inst in design.block.getInsts():
        if not inst.getMaster().isBlock():
            continue
        for iterm in inst.getITerms():
            if not iterm.isInputSignal() or iterm.getMTerm().getSigType() == "CLOCK" or iterm.getNet() is None:
                continue
            driver, cells = design.trace_back(iterm)
            if driver is None or driver.getMaster().getName().startswith("sg13g2_tie"):
                continue
            spread[min(cells, 3)] += 1
    return spread


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("database", help="final .odb")
    parser.add_argument("--routed", help="the ECO stage's input database, to find the cells it added "
                        "(default: 9_route.odb in the folder above the final one)")
    parser.add_argument("--before-eco", action="store_true",
                        help="the database predates the ECO stage, so it has no ECO class")
    parser.add_argument("--prefix", action="append", dest="prefixes",
                        help="instance name prefix of a repair hold cell, repeatable (default: hold)")
    parser.add_argument("--limit", type=float, default=8.0,
                        help="share in percent at or above which the check fails (default: 8)")
    parser.add_argument("--class-limit", action="append", default=[], metavar="CLASS=PERCENT",
                        help=f"share at or above which one class fails, repeatable; classes: {', '.join(CLASSES)}")
    parser.add_argument("--json", help="write the figures to this file")
    args = parser.parse_args()
    prefixes = tuple(args.prefixes or ["hold"])

    class_limits = {}
    for item in args.class_limit:
        name, _, value = item.partition("=")
        try:
            class_limits[name] = float(value)
        except ValueError:
            fail(f"cannot read the class limit {item}")
        if name not in CLASSES:
            fail(f"unknown class {name} in --class-limit")

    if not os.path.isfile(args.database):
        fail(f"no database at {args.database}")
    routed = None
    if not args.before_eco:
        routed = args.routed or str(Path(args.database).parent.parent / "9_route.odb")
        if not os.path.isfile(routed):
            fail(f"no routed database at {routed}, so the ECO stage's cells cannot be told apart "
                 "(give --routed, or --before-eco for a database that predates the ECO stage)")
    import odb

    block = read_block(odb, args.database)
    dbu = block.getDbUnitsPerMicron()
    design = Design(block, prefixes)
    before_eco = None
    if routed:
        before_eco = {inst.getName() for inst in read_block(odb, routed).getInsts()}

    # Area by kind of cell
    cell_area = 0.0
    cell_count = 0
    excluded = Counter()
    spare_area = 0.0
    misplaced = []
    unexplained = []
    hold_cells = []
    chains = defaultdict(list)
    for inst in block.getInsts():
        master = inst.getMaster()
        area = master.getWidth() * master.getHeight() / (dbu * dbu)
        name = inst.getName()
        chain = CHAIN_CELL.match(name)
        is_hold = design.is_repair(inst) or chain is not None
        if master.getType() not in STANDARD_CELL_TYPES:
            excluded[excluded_kind(master.getType())] += 1
            if is_hold:
                misplaced.append(name)
            continue
        if name.startswith(SPARE_PREFIX) and not spare_used(inst):
            excluded["spare cells"] += 1
            spare_area += area
            if is_hold:
                misplaced.append(name)
            continue
        cell_area += area
        cell_count += 1
        if chain:
            chains[chain.group(1)].append(int(chain.group(2)))
        elif not is_hold and DELAY_CELL.match(master.getName()):
            unexplained.append(name)
        if is_hold:
            hold_cells.append((inst, area, chain is not None))

    if cell_count == 0:
        fail(f"{args.database} has no standard cells")
    if misplaced:
        fail(f"{len(misplaced)} instances named as hold cells are not standard cells or are spares, such as {misplaced[0]}")
    # Hold repair always leaves some cells in this design, so none at all means that the
    # prefixes do not match the names of the flow that built the database.
    if not any(not is_chain for _, _, is_chain in hold_cells):
        fail(f"no instance name starts with {' or '.join(prefixes)}")
    # A delay cell that fits no pattern means the flow names its hold cells some new way.
    if unexplained:
        fail(f"{len(unexplained)} delay cells are neither repair cells nor transmit chain cells, such as {unexplained[0]}")
    short = [f"{name} ({len(stages)})" for name, stages in sorted(chains.items())
             if sorted(stages) != list(range(chain_stages(name)))]
    if len(chains) != CHAINS:
        fail(f"{len(chains)} transmit delay chains, not {CHAINS}")
    if short:
        fail(f"transmit delay chains without exactly {CHAIN_STAGES['rp3']} (RP3) or {CHAIN_STAGES['cpri']} (CPRI) cells: {', '.join(short)}")

    # Classes
    count = Counter()
    area_by_class = Counter()
    domains = Counter()
    mixed = 0
    masters = Counter()
    master_area = Counter()
    for inst, area, is_chain in hold_cells:
        if is_chain:
            kind = "chain"
        elif before_eco is not None and inst.getName() not in before_eco:
            kind = "eco"
        else:
            kind, domain = design.classify(inst)
            if domain:
                domains[domain.split()[0]] += 1
                mixed += domain.endswith("(mixed)")
        count[kind] += 1
        area_by_class[kind] += area
        masters[inst.getMaster().getName()] += 1
        master_area[inst.getMaster().getName()] += area

    hops = scan_hops(design)
    spread = sram_pins(design)
    total_count = sum(count.values())
    total_area = sum(area_by_class.values())
    share = 100 * total_area / cell_area

    print(f"database: {args.database}")
    print(f"ECO stage: {'cells not in ' + routed if routed else 'none, the database predates it'}")
    print(f"standard cells: {cell_count} cells, {cell_area:.0f} um2")
    print("left out: " + ", ".join(f"{kind} {number}" for kind, number in sorted(excluded.items())))
    print(f"spare cells: {excluded['spare cells']} cells, {spare_area:.0f} um2, "
          f"{100 * spare_area / (cell_area + spare_area):.2f}% of the standard cells with them")
    print(f"\n{'class':42} {'cells':>6} {'area_um2':>9} {'share':>7}")
    failures = []
    for kind, title in CLASSES.items():
        class_share = 100 * area_by_class[kind] / cell_area
        verdict = ""
        if kind in class_limits:
            verdict = f"  limit {class_limits[kind]:g}%"
            if class_share >= class_limits[kind]:
                failures.append(f"class {kind}: {class_share:.2f}% is not under {class_limits[kind]:g}%")
        print(f"{title:42} {count[kind]:6d} {area_by_class[kind]:9.0f} {class_share:6.2f}%{verdict}")
    print(f"{'all hold cells':42} {total_count:6d} {total_area:9.0f} {share:6.2f}%  limit {args.limit:g}%")
    print("\nin-domain repair by capturing clock: " + ", ".join(f"{name} {number}" for name, number in sorted(domains.items())) +
          f", of which {mixed} also launched from another domain")
    print("scan hops (hops, repair cells): " + ", ".join(f"{kind} {values[0]} {values[1]}" for kind, values in hops.items()))
    print("SRAM input pins by repair cells ahead of them: " +
          ", ".join(f"{'3 or more' if cells == 3 else cells}: {number}" for cells, number in sorted(spread.items())))
    print(f"\n{'master':28} {'cells':>7} {'area_um2':>10}")
    for name, number in masters.most_common():
        print(f"{name:28} {number:7d} {master_area[name]:10.0f}")

    if args.json:
        figures = {
            "design": block.getName(),
            "database": args.database,
            "routed": routed,
            "cell_count": cell_count,
            "cell_area": cell_area,
            "spare_count": excluded["spare cells"],
            "spare_area": spare_area,
            "limit": args.limit,
            "classes": {kind: {"title": title, "cells": count[kind], "area": area_by_class[kind],
                               "share": 100 * area_by_class[kind] / cell_area} for kind, title in CLASSES.items()},
            "total": {"cells": total_count, "area": total_area, "share": share},
            "domains": dict(domains),
            "mixed": mixed,
            "scan_hops": hops,
            "sram_pins": {str(cells): number for cells, number in sorted(spread.items())},
            "chain_cell_area": statistics.mean(area for _, area, is_chain in hold_cells if is_chain),
        }
        Path(args.json).write_text(json.dumps(figures, indent=1) + "\n")

    if share >= args.limit:
        failures.append(f"{share:.2f}% is not under {args.limit:g}%")
    if failures:
        for failure in failures:
            print(f"hold_share: FAIL: {failure}")
        sys.exit(1)
    print(f"hold_share: PASS: {share:.2f}% is under {args.limit:g}%")


if __name__ == "__main__":
    main()
