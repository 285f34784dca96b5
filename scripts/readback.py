#!/usr/bin/env python3
# Hand-off read-back

import argparse
import hashlib
import os
import re
import subprocess
import sys
import time
from pathlib import Path

import klayout.db as kdb

SCRIPT_DIR = Path(__file__).resolve().parent
MODES = ("func", "shift")
ENVIRONMENT = ("DESIGN_NAME", "CORNERS", "TECH_LEF", "SC_LEF", "ADDITIONAL_LEFS", "PLATFORM_DIR")

# Tool lines that the read-back accepts besides its own
# The two clocks are asynchronous, so OpenSTA finds no common period.
ACCEPTED = (
    re.compile(r"^\[INFO [A-Z]+-\d+\]"),
    re.compile(r"^\[WARNING STA-1010\] No common period was found between clocks clk_core and clk_pix\.$"),
)
OWN_LINE = re.compile(r"^(LINK|ARC|NOARC|SLACK|SLEW|SDC|STEP|MISSING) ")

# Share of a port's transition that shows in the delay behind the port
# Each port drives buffers, delay cells or the core clock stop's gate (and
# antenna diodes). In the kit's slow tables their delay rises by at most
# 0.60 ns for each ns of input transition (sg13g2_slgcp_1 from CLK: 0.54),
# and their output transition by less than 0.04 ns, so the next stage adds
# almost nothing.
SLEW_SHARE = 0.7
FIRST_CELLS = re.compile(r"^sg13g2_(buf_\d+|dlygate4sd\d_1|antennanp|slgcp_1)$")
# Rounding of the Liberty values and of the printed delays, in ns
ROUNDING = 0.00002

verdicts = []


def say(verdict, item, detail):
    verdicts.append(verdict)
    print(f"{verdict} {item}: {detail}", flush=True)


def stop(message):
    say("FAIL", "read-back", message)
    finish()


def finish():
    failed = verdicts.count("FAIL")
    print(f"READBACK {'FAIL' if failed else 'PASS'}: {len(verdicts) - failed} passed, {failed} failed", flush=True)
    sys.exit(1 if failed else 0)


def shown(path):
    return os.path.relpath(path)


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()[:12]


# List the hand-off set with sizes and digests
def check_files(views, stage, design, corners):
    names = [f"{design}.gds", f"{design}.lef", f"{design}.v"]
    names += [f"{design}_{corner}.{kind}" for corner in corners for kind in ("lib", "spef")]
    names += [f"{design}_{mode}.sdc" for mode in MODES] + [f"{design}_power.txt"]
    missing = []
    for name in names:
        path = views / name
        if path.is_file():
            print(f"FILE {name} {path.stat().st_size} bytes sha256 {digest(path)}", flush=True)
        else:
            missing.append(name)
    extra = sorted(path.name for path in views.iterdir() if path.name not in names)
    for name in ("6_final.odb", "6_final.gds"):
        path = stage / name
        if path.is_file():
            print(f"SOURCE {shown(path)} {path.stat().st_size} bytes sha256 {digest(path)}", flush=True)
        else:
            missing.append(shown(path))
    if missing:
        stop(f"missing {', '.join(missing)}")
    if extra:
        say("FAIL", "hand-off set", f"files that the set does not name: {', '.join(extra)}")
    else:
        say("PASS", "hand-off set", f"{len(names)} files in {shown(views)}")


# Write a top that instantiates the block, with the netlist's ports
def write_top(views, work, design):
    ports = []
    for line in (views / f"{design}.v").read_text().splitlines():
        match = re.match(r"^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\w+);$", line)
        if match:
            ports.append((match.group(1), (match.group(2) or "").strip(), match.group(3)))
        elif ports and line.strip():
            break
    if not ports:
        stop(f"no port declarations in {design}.v")
    lines = [f"module top ({', '.join(name for _, _, name in ports)});"]
    lines += [f"  {direction} {width + ' ' if width else ''}{name};" for direction, width, name in ports]
    connections = ", ".join(f".{name}({name})" for _, _, name in ports)
    lines += [f"  {design} u_{design} ({connections});", "endmodule", ""]
    (work / "top.v").write_text("\n".join(lines))
    bits = set()
    for _, width, name in ports:
        match = re.match(r"\[(\d+):(\d+)\]", width)
        if match:
            low, high = sorted(int(index) for index in match.groups())
            bits |= {f"{name}[{index}]" for index in range(low, high + 1)}
        else:
            bits.add(name)
    return bits


# Turn the functional SDC into the chip's view of the block's ports
# The port budgets refer to a register inside the block, which the model
# hides, so each keeps its value against the clock alone.
def write_top_sdc(views, work, design):
    lines = []
    for line in (views / f"{design}_func.sdc").read_text().splitlines():
        line = re.sub(r" -reference_pin \[get_pins \{[^}]*\}\]", "", line)
        if line.startswith("current_design "):
            continue
        if re.search(r"get_(pins|cells|nets)", line):
            stop(f"{design}_func.sdc names an object inside the block: {line}")
        lines.append(line)
    (work / "top.sdc").write_text("\n".join(lines) + "\n")


# Run one OpenROAD session and keep its own lines
# Any line that is neither the script's own nor accepted above fails the step.
def run_step(step, mode, args, env):
    name = step + (f"_{mode}" if mode else "")
    log = args.work / f"{name}.log"
    session = dict(env, READBACK_STEP=step, READBACK_MODE=mode or "", READBACK_VIEWS=str(args.views),
                   READBACK_WORK=str(args.work), STAGE_DIR=str(args.stage))
    start = time.time()
    command = ["openroad", "-no_splash", "-exit", "-threads", str(args.threads), str(SCRIPT_DIR / "readback.tcl")]
    try:
        result = subprocess.run(command, env=session, capture_output=True, text=True, timeout=args.timeout)
    except subprocess.TimeoutExpired:
        say("FAIL", name, f"no end after {args.timeout} s")
        return []
    except OSError as error:
        say("FAIL", name, f"cannot run openroad: {error}")
        return []
    output = result.stdout + result.stderr
    log.write_text(output)
    own = []
    unparsed = []
    for line in output.splitlines():
        if not line.strip():
            continue
        if OWN_LINE.match(line):
            own.append(line)
        elif not any(pattern.match(line) for pattern in ACCEPTED):
            unparsed.append(line)
    done = f"STEP {step} done" in own
    if result.returncode or not done or unparsed or any(line.startswith("MISSING") for line in own):
        reason = unparsed[0] if unparsed else f"exit {result.returncode}"
        say("FAIL", name, f"{len(unparsed)} unexpected lines, first: {reason} (log {shown(log)})")
        return None
    print(f"STEP {name} took {time.time() - start:.0f} s, log {shown(log)}", flush=True)
    return own


# Pins of the LEF abstract, with their shapes
def lef_pins(views, design):
    pins = {}
    pin = layer = None
    for line in (views / f"{design}.lef").read_text().splitlines():
        fields = line.split()
        if fields[:1] == ["PIN"]:
            pin = fields[1]
            pins[pin] = {"use": None, "rects": []}
        elif pin and fields[:1] == ["END"] and fields[1:] == [pin]:
            pin = None
        elif pin and fields[:1] == ["USE"]:
            pins[pin]["use"] = fields[1]
        elif pin and fields[:1] == ["LAYER"]:
            layer = fields[1]
        elif pin and fields[:1] == ["RECT"]:
            pins[pin]["rects"].append((layer, *map(float, fields[1:5])))
    shapeless = [name for name, pin in pins.items() if not pin["rects"] or not pin["use"]]
    if not pins or shapeless:
        stop(f"{design}.lef has no pins, or pins without use or shape: {shapeless[:5]}")
    return pins


# Look up the top cell and a label on every pin of the LEF
def check_gds(views, design, pins, layer_map):
    numbers = {}
    for line in Path(layer_map).read_text().splitlines():
        fields = line.split()
        if len(fields) == 4 and fields[0] == "NAME" and fields[1].endswith("/PIN"):
            numbers[fields[1][:-4]] = (int(fields[2]), int(fields[3]))

    layout = kdb.Layout()
    layout.read(str(views / f"{design}.gds"))
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [design]:
        say("FAIL", "GDS top cell", f"top cells {tops}, expected {design}")
        return
    say("PASS", "GDS top cell", f"{design}, {layout.cells()} cells")

    labels = {}
    top = layout.top_cell()
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        for shape in top.shapes(index).each(kdb.Shapes.STexts):
            text = shape.text
            labels.setdefault(text.string, []).append(
                ((info.layer, info.datatype), text.x * layout.dbu, text.y * layout.dbu))
    missing = []
    for name, pin in sorted(pins.items()):
        found = False
        for layer, x0, y0, x1, y1 in pin["rects"]:
            if layer not in numbers:
                say("FAIL", "GDS pins", f"the layer map names no label layer for {layer}")
                return
            for number, x, y in labels.get(name, []):
                if number == numbers[layer] and x0 - 0.001 <= x <= x1 + 0.001 and y0 - 0.001 <= y <= y1 + 0.001:
                    found = True
        if not found:
            missing.append(name)
    if missing:
        say("FAIL", "GDS pins", f"{len(missing)} of {len(pins)} LEF pins have no label on their shape: {', '.join(missing[:5])}")
    else:
        say("PASS", "GDS pins", f"a label on the shape of each of the {len(pins)} LEF pins")


# The linked block, and the same pins in the netlist, the LEF and each model
def check_link(lines, bits, pins, views, design, corners):
    link = [line.split() for line in lines if line.startswith("LINK ")]
    masters = [fields for fields in link if fields[1] == "master"]
    instance = [int(fields[2]) for fields in link if fields[1] == "instance"]
    if len(masters) != 1 or len(instance) != 1 or instance[0] != len(bits):
        say("FAIL", "link", f"the top did not link {design} with its {len(bits)} ports")
        return
    say("PASS", "link", f"top links {design} from {design}.lef ({masters[0][3]} x {masters[0][4]} database units) "
        f"and the {', '.join(corners)} models, {instance[0]} pins connected")

    signals = {name for name, pin in pins.items() if pin["use"] not in ("POWER", "GROUND")}
    supplies = set(pins) - signals
    for corner in corners:
        text = (views / f"{design}_{corner}.lib").read_text()
        names = set(re.findall(r'^\s*pin\("([^"]+)"\)', text, re.MULTILINE))
        if names - supplies == bits == signals:
            say("PASS", f"pins {corner}", f"{len(bits)} signal pins alike in the netlist, the LEF and {design}_{corner}.lib")
        else:
            odd = sorted((names - supplies) ^ bits) + sorted(signals ^ bits)
            say("FAIL", f"pins {corner}", f"the netlist, the LEF and {design}_{corner}.lib differ in {odd[:5]}")


def slacks(lines):
    found = {}
    for line in lines:
        fields = line.split()
        if fields[0] == "SLACK":
            found[tuple(fields[1:5])] = (float(fields[5]), float(fields[6]))
    return found


def check_sdc(mode, handoff, project):
    ours = slacks(handoff)
    theirs = slacks(project)
    if not ours or not theirs:
        say("FAIL", f"SDC {mode}", "no slack figures")
        return
    for key in sorted(theirs):
        _, _, corner, check = key
        other = ("handoff", mode, corner, check)
        if other not in ours:
            say("FAIL", f"SDC {mode} {corner} {check}", "no figure from the resolved SDC")
            continue
        worst, total = theirs[key]
        resolved, resolved_total = ours[other]
        text = (f"worst slack {resolved:.4f} ns (TNS {resolved_total:.4f}) from the resolved SDC on the netlist, "
                f"{worst:.4f} ns (TNS {total:.4f}) from constraints/{mode}.sdc on the database")
        same = abs(worst - resolved) < 5e-5 and abs(total - resolved_total) < 5e-5
        say("PASS" if same else "FAIL", f"SDC {mode} {corner} {check}", text)


# Compare the model's arcs with the block's own timing
def group(port):
    return re.sub(r"\[\d+\]$", "[*]", port)


CHECKS = ("setup", "hold", "clock_to_output_late", "clock_to_output_early")


def check_arcs(block_lines, model_lines, corners):
    def arcs(lines, side):
        found = {}
        for line in lines:
            fields = line.split()
            if fields[0] == "ARC" and fields[1] == side:
                found[tuple(fields[2:6])] = float(fields[6])
            elif fields[0] == "NOARC" and fields[1] == side:
                found[tuple(fields[2:6])] = None
        return found

    slews = {}
    for line in block_lines:
        fields = line.split()
        if fields[0] == "SLEW":
            slews[fields[1]] = float(fields[2])
            others = [cell for cell in fields[3:] if not FIRST_CELLS.match(cell)]
            if others or len(fields) < 4:
                say("FAIL", f"arcs {fields[1]}", f"the port drives {others or 'nothing'}, so the tolerance does not hold")
    block = arcs(block_lines, "block")
    model = arcs(model_lines, "model")
    if not block or not model or not slews:
        say("FAIL", "arcs", "no arcs or transitions were read back")
        return
    clocks = {"pix": "clk_pix", "det": "clk_core"}
    inputs = {port: slew for port, slew in slews.items() if port not in clocks.values()}
    if not inputs or any(clock not in slews for clock in clocks.values()):
        say("FAIL", "arcs", "no transitions at the clock or input ports")
        return
    widest = max(inputs, key=inputs.get)
    print(f"TOLERANCE {SLEW_SHARE} x (clock port transition + input transition) + {ROUNDING} ns; "
          f"transitions clk_core {slews['clk_core']:.5f}, clk_pix {slews['clk_pix']:.5f}, "
          f"inputs up to {inputs[widest]:.5f} ({widest}) ns", flush=True)

    # Compare each arc within its tolerance
    # The model was written with ideal edges at its ports and the block is
    # timed with the sign-off drivers, so the clock port's transition shifts
    # the capture or launch, and an input's own transition shifts its data.
    items = {}
    for key in sorted(set(block) | set(model)):
        corner, port, check, edge = key
        item = (corner, group(port), check)
        if block.get(key) is None or model.get(key) is None:
            items.setdefault(item, []).append((float("inf"), 0.0, port, edge, block.get(key), model.get(key)))
            continue
        clock = clocks[port.split("_")[0]]
        if check in ("setup", "hold") and port not in slews:
            say("FAIL", f"arcs {corner} {port}", "no port transition for the tolerance")
            continue
        tolerance = SLEW_SHARE * (slews[clock] + (slews[port] if check in ("setup", "hold") else 0.0)) + ROUNDING
        difference = model[key] - block[key]
        items.setdefault(item, []).append((abs(difference) / tolerance, tolerance, port, edge, block[key], model[key]))

    order = sorted(items, key=lambda item: (corners.index(item[0]), CHECKS.index(item[2]), item[1]))
    for corner, name, check in order:
        entries = items[(corner, name, check)]
        ratio, tolerance, port, edge, block_value, model_value = max(entries, key=lambda entry: entry[0])
        if block_value is None or model_value is None:
            side = "block" if block_value is None else "model"
            say("FAIL", f"arc {corner} {name} {check}", f"{port} ({edge}) has no arc in the {side}")
            continue
        text = (f"{len(entries)} arcs, worst {port} {edge}: model {model_value:.5f} ns, block {block_value:.5f} ns, "
                f"difference {model_value - block_value:+.5f} ns, tolerance {tolerance:.5f} ns")
        say("PASS" if ratio <= 1.0 else "FAIL", f"arc {corner} {name} {check}", text)


# Read the three power figures of the set
def check_power(views, design):
    text = (views / f"{design}_power.txt").read_text()
    figures = re.findall(r"^(Full load|Idle|Quarter frame rate): ([0-9.]+) mW$", text, re.MULTILINE)
    names = sorted(name for name, _ in figures)
    if names == ["Full load", "Idle", "Quarter frame rate"]:
        say("PASS", "power figures", ", ".join(f"{name.lower()} {value} mW" for name, value in figures))
    else:
        say("FAIL", "power figures", f"{design}_power.txt holds {names}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--stage", type=Path, required=True, help="folder of the final database")
    parser.add_argument("--views", type=Path, required=True, help="folder of the hand-off set")
    parser.add_argument("--work", type=Path, required=True, help="folder for the top and the logs")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()
    args.stage, args.views, args.work = (path.absolute() for path in (args.stage, args.views, args.work))

    env = dict(os.environ)
    unset = [name for name in ENVIRONMENT if not env.get(name)]
    unset += [f"{corner.upper()}_LIB_FILES" for corner in env.get("CORNERS", "").split()
              if not env.get(f"{corner.upper()}_LIB_FILES")]
    if unset:
        stop(f"the environment lacks {', '.join(unset)}; run through make readback")
    design = env["DESIGN_NAME"]
    corners = env["CORNERS"].split()
    if not args.views.is_dir():
        stop(f"no folder {shown(args.views)}")
    args.work.mkdir(parents=True, exist_ok=True)
    print(f"Reading back {shown(args.views)} against {shown(args.stage)}", flush=True)

    check_files(args.views, args.stage, design, corners)
    port_bits = write_top(args.views, args.work, design)
    pins = lef_pins(args.views, design)
    write_top_sdc(args.views, args.work, design)
    print(f"Wrote {shown(args.work / 'top.v')} and {shown(args.work / 'top.sdc')}", flush=True)

    model = run_step("model", None, args, env) or []
    check_link(model, port_bits, pins, args.views, design, corners)
    check_gds(args.views, design, pins, Path(env["PLATFORM_DIR"]) / "sg13g2.map")
    block = []
    for mode in MODES:
        handoff = run_step("netlist", mode, args, env)
        if handoff is not None:
            say("PASS", f"SDC {mode} read back", f"{design}_{mode}.sdc alone on the netlist, no error or warning")
        handoff = handoff or []
        project = run_step("database", mode, args, env) or []
        check_sdc(mode, handoff, project)
        if mode == "func":
            block = project
    check_arcs(block, model, corners)
    check_power(args.views, design)
    finish()


if __name__ == "__main__":
    main()
