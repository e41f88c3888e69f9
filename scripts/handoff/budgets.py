"""Partition port budgets as SDC

Writes one SDC per partition and mode from the plan: the ports, directions and widths from its section
"Partition ports", the delays, drivers and loads from its section "Port budgets" and the minimum input delays from
its subsection "Minimum input delays", the clock, uncertainty and test controls of each mode from its section
"Clocks and modes", and the multicycles that the section "Timing exceptions" gives a partition's ports. Every port of a partition but its clock must get a budget in every mode, or nothing is written.

    python3 scripts/handoff/budgets.py doc/plan.rst OUTPUT_DIR
"""

import fnmatch
import re
import sys

SCRIPT = "scripts/handoff/budgets.py"
PARTITIONS = {"rf_bank": "Bank partition", "operand_collector": "Collector partition"}
PARTITION_WORDS = {"bank": "rf_bank", "collector": "operand_collector"}
MODES = ("func", "shift", "capture")


class PlanError(Exception):
    pass


def section(text, title, underline):
    """Return the body of the section with this title, up to the next heading of the same or a higher level."""
    lines = text.split("\n")
    for index in range(len(lines) - 1):
        if lines[index] == title and re.fullmatch(re.escape(underline) + "+", lines[index + 1]):
            break
    else:
        raise PlanError(f'no section "{title}"')
    body = []
    for number in range(index + 2, len(lines)):
        line = lines[number]
        following = lines[number + 1] if number + 1 < len(lines) else ""
        if line and re.fullmatch(r"([=\-~])\1+", following) and len(following) >= len(line):
            if following[0] == underline or "=-~".index(following[0]) < "=-~".index(underline):
                break
        body.append(line)
    return "\n".join(body)


def list_tables(text):
    """Return every list-table of the text as a list of rows, each a list of cell texts, header first."""
    tables = []
    rows = None
    for line in text.split("\n"):
        if line.startswith(".. list-table::"):
            rows = []
            tables.append(rows)
            continue
        if rows is None:
            continue
        item = re.match(r"^   (\*| ) - ?(.*)$", line)
        if item:
            if item.group(1) == "*":
                rows.append([])
            rows[-1].append(item.group(2).strip())
        elif re.match(r"^       \S", line) and rows and rows[-1]:
            rows[-1][-1] += " " + line.strip()
        elif line and not line.startswith("   :"):
            rows = None
    return tables


def names(cell):
    return re.findall(r"``([^`]+)``", cell)


def partition_ports(plan, title):
    """Return {port: (direction, is_bus)} from a partition's port table."""
    ports = {}
    table = list_tables(section(plan, title, "~"))[0]
    for port_cell, direction_cell, width_cell, _ in table[1:]:
        port_names = names(port_cell)
        directions = [word.strip() for word in direction_cell.split(",")]
        widths = [word.strip() for word in width_cell.replace(" each", "").split(",")]
        if len(directions) == 1:
            directions *= len(port_names)
        if len(widths) == 1:
            widths *= len(port_names)
        if len(directions) != len(port_names) or len(widths) != len(port_names):
            raise PlanError(f"{title}: cannot pair {port_cell} with {direction_cell} and {width_cell}")
        for name, direction, width in zip(port_names, directions, widths):
            if direction not in ("in", "out"):
                raise PlanError(f"{title}: direction {direction} of {name}")
            ports[name] = (direction, width != "1")
    return ports


def delay_ps(cell):
    """Return a delay cell such as 450 ps or 3.0 ns in ps, or None when it is empty."""
    if not cell:
        return None
    found = re.fullmatch(r"([\d.]+) (ps|ns)", cell)
    if not found:
        raise PlanError(f"delay {cell}")
    value = float(found.group(1)) * (1000 if found.group(2) == "ns" else 1)
    return int(value) if value == int(value) else value


def sentence(text, pattern, what, title="Port budgets"):
    found = re.search(pattern, " ".join(text.split()))
    if not found:
        raise PlanError(f'no sentence that gives {what} in "{title}"')
    return found.groups()


def modes(plan):
    """Return the clock period in ps and the test controls of each mode, and the uncertainties."""
    body = section(plan, "Clocks and modes", "-")
    tables = list_tables(body)
    table = next(rows for rows in tables if rows[0][:3] == ["Mode", "``clk``", "``hclk``"])
    found = {}
    for row in table[1:]:
        mode = names(row[0])[0]
        found[mode] = {"period": delay_ps(row[1]), "test_mode": int(row[3]), "scan_en": int(row[4])}
    setup, hold = sentence(body, r"Uncertainty is (\d+) ps for setup and (\d+) ps for hold in every mode",
                           "the uncertainty", "Clocks and modes")
    return found, int(setup), int(hold)


def minimum_inputs(plan):
    """Return the minimum input delay of the inputs that registers drive, the tester's inputs and theirs."""
    body = section(plan, "Minimum input delays", "~")
    register_minimum, tester_cell, tester_minimum = sentence(
        body, r"In every mode, each partition therefore has a minimum input delay of (-?\d+) ps on every input but "
        r"(.+?), and of (-?\d+) ps on those \w+\.", "the partitions' minimum input delays", "Minimum input delays")
    tester_inputs = names(tester_cell)
    if not tester_inputs:
        raise PlanError(f"no tester inputs in {tester_cell}")
    return int(register_minimum), tester_inputs, int(tester_minimum)


def exceptions(plan):
    """Return {(partition, mode): [SDC lines]} from the rows of "Timing exceptions" that name a partition."""
    found = {}
    pattern = (r"``(\w+)`` in the (\w+): ``set_multicycle_path -setup (\d+)`` and ``-hold (\d+)`` to ``([^`]+)``")
    for table in list_tables(section(plan, "Timing exceptions", "-")):
        for row in table[1:]:
            row_found = re.fullmatch(pattern, row[0])
            if not row_found:
                continue
            mode, word, setup, hold, target = row_found.groups()
            if word not in PARTITION_WORDS or mode not in MODES:
                raise PlanError(f"exception for {word} in {mode}")
            found.setdefault((PARTITION_WORDS[word], mode), []).extend([
                f"set_multicycle_path -setup {setup} -to [get_ports {{{target}}}]",
                f"set_multicycle_path -hold {hold} -to [get_ports {{{target}}}]",
            ])
    return found


def budgets(plan):
    """Return {partition: {mode: [(ports, kind, side, delay)]}} and the drivers and loads."""
    body = section(plan, "Port budgets", "-")
    tables = list_tables(body)
    table = next(rows for rows in tables if rows[0][:2] == ["Partition", "Ports"])
    driver, = sentence(body, r"Inputs are driven by ``(\w+)``", "the driving cell")
    load, = sentence(body, r"outputs drive (\d+) fF", "the load")
    output_minimum, = sentence(body, r"minimum delays are (\d+)", "the minimum delays")
    hop_in, hop_out = sentence(body, r"the scan ports take the budgets of the hop \((\d+) ps in, (\d+) ps out\)",
                               "the scan ports' budgets in func")
    register_minimum, tester_names, tester_minimum = minimum_inputs(plan)
    test_controls = ("test_mode", "scan_en")

    found = {}
    for partition, title in PARTITIONS.items():
        ports = partition_ports(plan, title)
        inputs = [name for name, (direction, _) in ports.items() if direction == "in" and name != "clk"]
        outputs = [name for name, (direction, _) in ports.items() if direction == "out"]
        scan_in = [name for name in inputs if name == "scan_in"]
        scan_out = [name for name in outputs if name == "scan_out"]
        rows = {mode: [] for mode in MODES}

        # Expand each row of the budget table to the partition's ports
        for partition_cell, port_cell, input_cell, output_cell in table[1:]:
            partition_names = names(partition_cell)
            if partition_cell != "both" and partition not in partition_names:
                continue
            row_modes = names(port_cell) if port_cell.startswith("every port in") else ["func"]
            if port_cell.startswith("every port"):
                row_inputs, row_outputs = inputs, outputs
            elif port_cell == "every output":
                row_inputs, row_outputs = [], outputs
            else:
                chosen = []
                for pattern in names(port_cell):
                    matched = [name for name in ports if fnmatch.fnmatchcase(name, pattern)]
                    if not matched:
                        raise PlanError(f"{partition}: {pattern} names no port")
                    chosen += matched
                row_inputs = [name for name in chosen if ports[name][0] == "in"]
                row_outputs = [name for name in chosen if ports[name][0] == "out"]
            for mode in row_modes:
                if mode not in MODES:
                    raise PlanError(f"{partition}: mode {mode}")
                if delay_ps(input_cell) is not None and row_inputs:
                    rows[mode].append((row_inputs, "input", "max", delay_ps(input_cell)))
                if delay_ps(output_cell) is not None and row_outputs:
                    rows[mode].append((row_outputs, "output", "max", delay_ps(output_cell)))

        # Give the idle test ports of func the hop's budgets, unless a row of the table gave them one
        given = [name for chosen, _, _, _ in rows["func"] for name in chosen]
        rows["func"].append(([name for name in list(test_controls) + scan_in if name not in given], "input", "max",
                             int(hop_in)))
        rows["func"].append(([name for name in scan_out if name not in given], "output", "max", int(hop_out)))

        # Add the minimum delays, the same in every mode
        unknown = [name for name in tester_names if name not in inputs]
        if unknown:
            raise PlanError(f"{partition}: tester input {', '.join(unknown)} names no input")
        tester_inputs = [name for name in inputs if name in tester_names]
        register_inputs = [name for name in inputs if name not in tester_names]
        for mode in MODES:
            rows[mode].append((register_inputs, "input", "min", register_minimum))
            rows[mode].append((tester_inputs, "input", "min", tester_minimum))
            rows[mode].append((outputs, "output", "min", int(output_minimum)))

        # Require a maximum and a minimum on every port but the clock
        for mode in MODES:
            for kind, group in (("input", inputs), ("output", outputs)):
                for side in ("max", "min"):
                    covered = [name for ports_, kind_, side_, _ in rows[mode] if (kind_, side_) == (kind, side)
                               for name in ports_]
                    missing = sorted(set(group) - set(covered))
                    twice = sorted({name for name in covered if covered.count(name) > 1})
                    if missing:
                        raise PlanError(f"{partition} {mode}: no {side} {kind} delay for {', '.join(missing)}")
                    if twice:
                        raise PlanError(f"{partition} {mode}: two {side} {kind} delays for {', '.join(twice)}")
        found[partition] = (ports, rows)
    return found, driver, int(load)


def port_list(ports, chosen):
    return " ".join(f"{name}[*]" if ports[name][1] else name for name in chosen)


def write(plan_file, output_dir):
    with open(plan_file) as handle:
        plan = handle.read()
    mode_table, setup, hold = modes(plan)
    found, driver, load = budgets(plan)
    multicycles = exceptions(plan)
    for partition, (ports, rows) in found.items():
        for mode in MODES:
            settings = mode_table[mode]
            lines = [
                f"# {partition} port budgets, {mode} mode",
                f"# Generated by {SCRIPT} from the plan's sections \"Partition ports\", \"Port budgets\",",
                "# \"Clocks and modes\" and \"Timing exceptions\". Change the plan and run the script again instead of",
                "# editing this file.",
                "",
                "# Clock",
                f"create_clock -name clk -period {settings['period']} [get_ports clk]",
                f"set_clock_uncertainty -setup {setup} [get_clocks clk]",
                f"set_clock_uncertainty -hold {hold} [get_clocks clk]",
                "",
                "# Test controls",
                f"set_case_analysis {settings['test_mode']} [get_ports test_mode]",
                f"set_case_analysis {settings['scan_en']} [get_ports scan_en]",
                "",
                "# Drivers and loads",
                f"set_driving_cell -lib_cell {driver} -pin Y [all_inputs -no_clocks]",
                f"set_load {load} [all_outputs]",
                "",
                "# Budgets from the mean clock arrival at the registers",
                "source /opt/signoff/sdc.tcl",
                "set outside [at_mean_arrival clk]",
            ]
            for chosen, kind, side, delay in rows[mode]:
                if chosen:
                    lines.append(f"set_{kind}_delay {{*}}$outside -{side} {delay} [get_ports {{{port_list(ports, chosen)}}}]")
            if multicycles.get((partition, mode)):
                lines += ["", "# Multicycles from the plan's timing exceptions"] + multicycles[(partition, mode)]
            path = f"{output_dir}/{partition}_{mode}.sdc"
            with open(path, "w") as handle:
                handle.write("\n".join(lines) + "\n")
            print(f"budgets: wrote {path} ({len(rows[mode])} budgets)")


if __name__ == "__main__":
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    try:
        write(sys.argv[1], sys.argv[2])
    except (PlanError, OSError, StopIteration, IndexError, KeyError, ValueError) as error:
        print(f"budgets: FAIL {error or 'a table of the plan has an unexpected shape'}")
        sys.exit(1)
