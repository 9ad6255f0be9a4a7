#!/usr/bin/env python3
import os
import re
import shutil
import subprocess
import sys

# release 1.0 unless a build, its flow constraints and a thread count are given
OUT = "build/selftest"
BUILD = "build/koala_sr"
FLOW_SDC = "constraints/koala_sr.flow.sdc"
THREADS = None
SPARE_FLOP = "SDFHx1_ASAP7_75t_R"
SPARE_NAND = "NAND2x1_ASAP7_75t_R"
LINE_BUFFERS = 5


def expect_failure(name, says, command, env=None):
    log = os.path.join(OUT, name + ".log")
    with open(log, "w") as file:
        result = subprocess.run(command, stdout=file, stderr=subprocess.STDOUT, env=env)
    text = open(log).read()
    if result.returncode == 0:
        sys.exit(f"selftest {name}: the check passed a bad input ({log})")
    if says not in text:
        sys.exit(f"selftest {name}: the check failed without saying '{says}' ({log})")
    print(f"selftest {name}: fails as it should")


def netlist(name, flops, gated, slvt, spare_clocks=()):
    lines = ["module bad (input clk, input en, input d, output q);"]
    lines.append("  ICGx1_ASAP7_75t_R u_cg (.CLK(clk), .ENA(en), .SE(1'b0), .GCLK(gclk));")
    for index in range(flops):
        clock = "gclk" if index < gated else "clk"
        vt = "SL" if index < slvt else "R"
        lines.append(f"  DFFHQNx1_ASAP7_75t_{vt} r{index} (.CLK({clock}), .D(d), .QN(n{index}));")
    for index, clock in enumerate(spare_clocks):
        lines.append(f"  {SPARE_FLOP} spare_{index:02d}_flop (.CLK({clock}), .D(d), .SE(1'b0), .SI(1'b0), .QN(s{index}));")
    lines.append("  INVx1_ASAP7_75t_R u_out (.A(n0), .Y(q));")
    lines.append("endmodule")
    path = os.path.join(OUT, name + ".v")
    open(path, "w").write("\n".join(lines) + "\n")
    return path


def placed(name, change):
    text = open(os.path.join(BUILD, "3_place.def")).read()
    changed = change(text)
    if changed == text:
        sys.exit(f"selftest {name}: the bad input could not be made")
    path = os.path.join(OUT, name + ".def")
    open(path, "w").write(changed)
    return path


def turn_macro(text):
    return re.sub(r"(fakeram_256x128 \+ \w+ \( \d+ \d+ \) )\w+", r"\1W", text, count=1)


def swap_pins(text):
    first = re.search(r"- in_data\[0\] .*?\+ (?:PLACED|FIXED) (\( \d+ \d+ \))", text, re.S)
    second = re.search(r"- in_data\[1\] .*?\+ (?:PLACED|FIXED) (\( \d+ \d+ \))", text, re.S)
    text = text[:first.start(1)] + second.group(1) + text[first.end(1):]
    return text[:second.start(1)] + first.group(1) + text[second.end(1):]


def into_halo(master):
    def change(text):
        macro = re.search(rf"{master} \+ \w+ \( (\d+) (\d+) \)", text)
        if not macro:
            return text
        x, y = int(macro.group(1)) - 1000, int(macro.group(2)) + 5400
        return re.sub(r"(- \S+ [A-Z]\w+_ASAP7_75t_\w+ (?:\+ SOURCE \w+ )?\+ PLACED )\( \d+ \d+ \)", rf"\1( {x} {y} )", text,
                      count=1)
    return change


def loose_supply(text):
    return text.replace("( * VDD )", "", 1)


def last_line_buffer_east(text):
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    places = list(re.finditer(r"(fakeram_256x128 \+ \w+ \( )(\d+) (\d+ \))", text))
    last = max(places, key=lambda place: int(place.group(2)))
    return text[:last.start(2)] + str(int(last.group(2)) + 30 * units) + text[last.end(2):]


def rows_removed(text):
    rows = sorted({int(y) for y in re.findall(r"^ROW \S+ \S+ -?\d+ (-?\d+) ", text, re.M)})
    top = rows[-1] - 60 * (rows[1] - rows[0])
    return re.sub(r"^ROW \S+ \S+ -?\d+ (-?\d+) [^\n]*\n", lambda row: "" if int(row.group(1)) > top else row.group(0),
                  text, flags=re.M)


def die_grown(text):
    die = re.search(r"DIEAREA \( 0 0 \) \( (\d+) (\d+) \)", text)
    width, height = (int(value) * 51 // 50 for value in die.groups())
    return text[:die.start()] + f"DIEAREA ( 0 0 ) ( {width} {height} )" + text[die.end():]


def added(text, section, lines):
    count = re.search(rf"^{section} (\d+) ;", text, re.M)
    text = text[:count.start()] + f"{section} {int(count.group(1)) + len(lines)} ;" + text[count.end():]
    end = text.index(f"\nEND {section}\n")
    return text[:end] + "\n" + "\n".join(lines) + text[end:]


# a cluster like the spare cells' (a tie, a scan flop and a gate, the inputs on the tie) in the band above the
# macros; its flop's clock may sit on a clock net of the design and its output may drive the gate
def cluster_cells(text, prefix):
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = re.search(r"DIEAREA \( 0 0 \) \( (\d+) (\d+) \)", text)
    rows = sorted({(int(x), int(y)) for x, y in re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+) ", text, re.M)})
    x0, y0 = min(x for x, _ in rows), rows[0][1]
    step = int(re.search(r"^ROW [^\n]* STEP (\d+) ", text, re.M).group(1))
    height = sorted({y for _, y in rows})[1] - y0
    x = x0 + (int(die.group(1)) // 2 - x0) // step * step
    y = y0 + (int(die.group(2)) - 20 * units - y0) // height * height
    cells = [("tie", "TIELOx1_ASAP7_75t_R"), ("flop", SPARE_FLOP), ("nand2a", SPARE_NAND)]
    return added(text, "COMPONENTS", [f"    - {prefix}_{cell} {master} + PLACED ( {x + index * 5 * units} {y} ) N ;"
                                      for index, (cell, master) in enumerate(cells)])


def cluster(prefix, clock_tied=True, loaded=False):
    def change(text):
        text = cluster_cells(text, prefix)
        tied = [f"{prefix}_flop {pin}" for pin in ("D", "SE", "SI") + (("CLK",) if clock_tied else ())]
        tied += [f"{prefix}_nand2a {pin}" for pin in ("B",) + (() if loaded else ("A",))]
        nets = [f"    - {prefix}_low ( {prefix}_tie L ) " + " ".join(f"( {pin} )" for pin in tied) + " + USE SIGNAL ;"]
        if loaded:
            nets.append(f"    - {prefix}_qn ( {prefix}_flop QN ) ( {prefix}_nand2a A ) + USE SIGNAL ;")
        text = added(text, "NETS", nets)
        if not clock_tied:
            start = text.index("\nNETS ")
            clock = re.compile(r"^    - \S+ (?=[^\n]* CLK \))", re.M).search(text, start)
            text = text[:clock.end()] + f"( {prefix}_flop CLK ) " + text[clock.end():]
        return text
    return change


# release 1.4's map: a used spare flop takes the clock leaf of the shortest chain's first flop and, stitched, joins
# the chain ahead of it; the eco map and chain file of such a change
def eco_map(path, rows):
    """A planted map; on a build that already has a map (SELFTEST_BASE_MAP), its rows come first."""
    lines = ["# planted map", "cell\tmaster\tpin\told_net\tnew_net\treason"]
    base = os.environ.get("SELFTEST_BASE_MAP")
    if base:
        lines += [line.rstrip("\n") for line in open(base) if line.strip() and not line.startswith(("#", "cell\t"))]
    lines += ["\t".join(row + ("planted",)) for row in rows]
    open(path, "w").write("\n".join(lines) + "\n")
    return path


def chain_head(chains_file):
    rows = [line.split("\t") for line in open(chains_file).read().splitlines()[1:] if line.strip()]
    lengths = {}
    for row in rows:
        lengths[row[0]] = lengths.get(row[0], 0) + 1
    chain = min(lengths, key=lambda name: (lengths[name], int(name)))
    return chain, next(row[2] for row in rows if row[0] == chain and row[1] == "0")


# every later flop of the chain sees one more inverting output ahead of it
def chain_with(chains_file, chain, flop, path):
    lines = open(chains_file).read().splitlines()
    out = lines[:1]
    for row in (line.split("\t") for line in lines[1:] if line.strip()):
        if row[0] == chain:
            if row[1] == "0":
                out.append("\t".join([chain, "0", flop, row[3]]))
            row = [row[0], str(int(row[1]) + 1), row[2], str(1 - int(row[3]))]
        out.append("\t".join(row))
    open(path, "w").write("\n".join(out) + "\n")
    return path


# the shortest chain's last flop moved to the end of the longest one
def chains_moved(chains_file, path):
    lines = open(chains_file).read().splitlines()
    rows = [line.split("\t") for line in lines[1:] if line.strip()]
    lengths = {}
    for row in rows:
        lengths[row[0]] = lengths.get(row[0], 0) + 1
    order = sorted(lengths, key=lambda name: (lengths[name], int(name)))
    shortest, longest = order[0], order[-1]
    last = [row for row in rows if row[0] == shortest][-1]
    rows = [row for row in rows if row is not last] + [[longest, str(lengths[longest]), last[2], last[3]]]
    open(path, "w").write("\n".join(lines[:1] + ["\t".join(row) for row in rows]) + "\n")
    return path


def def_net(text, inst, pin):
    position = text.find(f"( {inst} {pin} )", text.index("\nNETS "))
    if position < 0:
        return None
    return text[text.rindex("\n    - ", 0, position):].split()[1]


def used_cluster(prefix, head, stitched):
    def change(text):
        flop = f"{prefix}_flop"
        for pin in ("CLK", "SE", "SI"):
            if text.count(f"( {head} {pin} )") != 1:
                return text
        text = cluster_cells(text, prefix)
        for pin in ("CLK", "SE") if stitched else ("CLK",):
            text = text.replace(f"( {head} {pin} )", f"( {head} {pin} ) ( {flop} {pin} )")
        tied = [f"{flop} D"] + ([] if stitched else [f"{flop} SE", f"{flop} SI"])
        nets = [f"    - {prefix}_low ( {prefix}_tie L ) " + " ".join(f"( {pin} )" for pin in tied)
                + f" ( {prefix}_nand2a A ) ( {prefix}_nand2a B ) + USE SIGNAL ;"]
        if stitched:
            text = text.replace(f"( {head} SI )", f"( {flop} SI )")
            nets.append(f"    - {prefix}_scan ( {flop} QN ) ( {head} SI ) + USE SIGNAL ;")
        return added(text, "NETS", nets)
    return change


def used_rows(text, prefix, head, stitched):
    low, flop = f"{prefix}_low", f"{prefix}_flop"
    nets = {pin: def_net(text, head, pin).replace("\\", "") for pin in ("CLK", "SE", "SI")}
    rows = [(flop, SPARE_FLOP, "CLK", low, nets["CLK"])]
    if stitched:
        master = re.search(rf"^    - {re.escape(head)} (\S+)", text, re.M).group(1)
        rows += [(flop, SPARE_FLOP, "SE", low, nets["SE"]), (flop, SPARE_FLOP, "SI", low, nets["SI"]),
                 (flop, SPARE_FLOP, "QN", "-", f"{prefix}_scan"),
                 (head.replace("\\", ""), master, "SI", nets["SI"], f"{prefix}_scan")]
    return rows


def used_netlist(source, path, prefix, head, stitched):
    text = open(source).read()
    name = head.replace("\\", "")
    found = re.search(r"^\s*\w+\s+\\?" + re.escape(name) + r"\s*\((.*?)\);", text, re.M | re.S)
    if not found:
        sys.exit(f"selftest: no flop {name} in {source}")
    pins = dict(re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", found.group(1)))
    low, flop = f"{prefix}_low", f"{prefix}_flop"
    if stitched:
        body = re.sub(r"\.SI\s*\([^()]*\)", f".SI({prefix}_scan)", found.group(1), count=1)
        text = text[:found.start(1)] + body + text[found.end(1):]
        scan = (f"{pins['SE']} ", f"{pins['SI']} ", f"{prefix}_scan")
    else:
        scan = (low, low, f"{prefix}_qn")
    lines = [f" TIELOx1_ASAP7_75t_R {prefix}_tie (.L({low}));",
             f" {SPARE_FLOP} {flop} (.CLK({pins['CLK']} ),", f"    .D({low}),", f"    .QN({scan[2]}),",
             f"    .SE({scan[0]}),", f"    .SI({scan[1]}));",
             f" {SPARE_NAND} {prefix}_nand2a (.A({low}),", f"    .B({low}),", f"    .Y({prefix}_y));"]
    end = text.rindex("endmodule")
    open(path, "w").write(text[:end] + "\n".join(lines) + "\n" + text[end:])
    return path, pins["CLK"].replace("\\", "")


def netlist_cluster(prefix, clock_tied=True, loaded=False):
    low, qn = f"{prefix}_low", f"{prefix}_qn"
    lines = [f" TIELOx1_ASAP7_75t_R {prefix}_tie (.L({low}));",
             f" SDFHx1_ASAP7_75t_R {prefix}_flop (.CLK({low if clock_tied else 'clk'}),",
             f"    .D({low}),", f"    .QN({qn}),", f"    .SE({low}),", f"    .SI({low}));",
             f" NAND2x1_ASAP7_75t_R {prefix}_nand2a (.A({qn if loaded else low}),", f"    .B({low}),",
             f"    .Y({prefix}_y));"]
    text = open(os.path.join(BUILD, "3_place.v")).read()
    end = text.rindex("endmodule")
    path = os.path.join(OUT, f"{prefix}_{'tied' if clock_tied else 'clocked'}{'_loaded' if loaded else ''}.v")
    open(path, "w").write(text[:end] + "\n".join(lines) + "\n" + text[end:])
    return path


# the limits and weight banks that the build's own settings give the check
def own_settings():
    script = os.path.join(OUT, "settings.tcl")
    open(script, "w").write(
        "source flow/settings.tcl\n"
        "if {[info exists ::env(GRADE_SETTINGS)] && $::env(GRADE_SETTINGS) ne \"\"} {\n"
        "  source $::env(GRADE_SETTINGS)\n"
        "}\n"
        "puts \"own settings: zones [info exists macro_zones] die limit [info exists max_die_area]"
        " weight banks $weight_bank_count $weight_bank_master\"\n")
    result = subprocess.run(["openroad", "-no_splash", "-exit", script], capture_output=True, text=True)
    found = re.search(r"^own settings: zones (\d) die limit (\d) weight banks (\d+) (\S+)", result.stdout, re.M)
    if result.returncode or not found:
        sys.exit(f"selftest: the settings could not be read ({script})")
    return found.group(1) == "1", found.group(2) == "1", int(found.group(3)), found.group(4)


def expect_clean(name, says, command, env=None, watch="selftest"):
    log = os.path.join(OUT, name + ".log")
    with open(log, "w") as file:
        result = subprocess.run(command, stdout=file, stderr=subprocess.STDOUT, env=env)
    text = open(log).read()
    faults = [line for line in text.splitlines() if line.startswith("FAIL") and re.search(watch, line)]
    if faults or not re.search(says, text) or (result.returncode and "FAIL" not in text):
        sys.exit(f"selftest {name}: the check does not take a good spare cluster ({log})")
    print(f"selftest {name}: a good spare cluster passes")


def flow_gate(name, says, script, sdc_change=None):
    folder = os.path.join(OUT, name)
    os.makedirs(folder)
    shutil.copy(os.path.join(BUILD, "3_1_global_place.odb"), folder)
    sdc = FLOW_SDC
    if sdc_change:
        # the flow constraints source the port constraints from their own folder
        for file in (FLOW_SDC, "constraints/koala_sr.ports.sdc"):
            shutil.copy(file, folder)
        ports = os.path.join(folder, "koala_sr.ports.sdc")
        text = open(ports).read()
        changed = sdc_change(text)
        if changed == text:
            sys.exit(f"selftest {name}: the bad constraints could not be made")
        open(ports, "w").write(changed)
        sdc = os.path.join(folder, os.path.basename(FLOW_SDC))
    command = ["make", "-s", "run-script", f"SCRIPT={script}", f"LOG={folder}/run.log",
               f"RESULTS_DIR={folder}", f"SDC_FILE={sdc}"] + ([f"THREADS={THREADS}"] if THREADS else [])
    expect_failure(name, says, command)


def loose_supply_script():
    path = os.path.join(OUT, "loose_supply.tcl")
    open(path, "w").write(
        "source flow/settings.tcl\n"
        "source flow/load.tcl\n"
        "source flow/checks.tcl\n"
        f"read_db {BUILD}/3_4_detail_place.odb\n"
        "[[lindex [[ord::get_db_block] getInsts] 0] findITerm VDD] disconnect\n"
        "check_supplies\n")
    return path


def main():
    global OUT, BUILD, FLOW_SDC, THREADS
    if len(sys.argv) == 5:
        OUT, BUILD, FLOW_SDC, THREADS = sys.argv[1:]
    elif len(sys.argv) != 1:
        sys.exit("usage: selftest.py [OUT BUILD FLOW_SDC THREADS]")
    chains_file = os.path.join(BUILD, "3_2_scan_chains.tsv")
    placed_file = os.path.join(BUILD, "3_place.def")
    shutil.rmtree(OUT, ignore_errors=True)
    os.makedirs(OUT)

    expect_failure("ungated", "FAIL gated flops", ["python3", "scripts/netlist_check.py", netlist("ungated", 10, 8, 0)])
    expect_failure("slvt", "FAIL SLVT cells", ["python3", "scripts/netlist_check.py", netlist("slvt", 10, 10, 4)])

    # with release 1.4's map a used spare flop counts as an ordinary flop, gated or not, and a free one stays apart
    spared = netlist("spared", 10, 9, 0, ("clk", "gclk"))
    ungated_map = eco_map(os.path.join(OUT, "eco_ungated.tsv"), [("spare_00_flop", SPARE_FLOP, "CLK", "-", "clk")])
    expect_failure("eco_ungated", "FAIL gated flops", ["python3", "scripts/netlist_check.py", "--map", ungated_map, spared])
    gated_map = eco_map(os.path.join(OUT, "eco_gated.tsv"), [("spare_01_flop", SPARE_FLOP, "CLK", "-", "gclk")])
    expect_clean("eco_gated", r"gated flops 10 of 11 .* 1 used spare flops",
                 ["python3", "scripts/netlist_check.py", "--map", gated_map, spared], watch=".")

    bad_chains = os.path.join(OUT, "chains.tsv")
    lines = open(chains_file).read().splitlines()
    open(bad_chains, "w").write("\n".join(lines[:1] + lines[2:]) + "\n")

    # the build's own settings decide what a macro out of place and an oversized layout fail on
    zones, die_limit, banks, bank_master = own_settings()
    srams = ["--srams", str(LINE_BUFFERS + banks)]
    if die_limit:
        outline = ("outline", "um2 over", placed("outline", die_grown))
    else:
        outline = ("utilization", "over 0.6", placed("utilization", rows_removed))
    cases = [
        ("turned", "is turned to R90", placed("turned", turn_macro), chains_file),
        ("order", "out of order", placed("order", swap_pins), chains_file),
        ("halo", "inside the halo", placed("halo", into_halo(bank_master)), chains_file),
        ("supply", "on no POWER net", placed("supply", loose_supply), chains_file),
        ("chain", "chain 0 broken", placed_file, bad_chains),
        ("zone", "outside its zone" if zones else "line buffer beyond the west half",
         placed("zone", last_line_buffer_east), chains_file),
        outline + (chains_file,),
        ("unchained", "1 scan flops in no chain", placed("unchained", cluster("selftest")), chains_file),
        ("spare_clock", "spare flop spare_selftest_flop has CLK not tied",
         placed("spare_clock", cluster("spare_selftest", clock_tied=False)), chains_file),
        ("spare_load", "spare flop spare_selftest_flop drives 1 loads from QN",
         placed("spare_load", cluster("spare_selftest", loaded=True)), chains_file),
    ]
    for name, says, layout, chains in cases:
        env = dict(os.environ, CHECK_DEF=layout, CHECK_CHAINS=chains)
        expect_failure(name, says, ["openroad", "-exit", "scripts/floorplan_check.tcl"], env)
    env = dict(os.environ, CHECK_DEF=placed("spares", cluster("spare_selftest")), CHECK_CHAINS=chains_file)
    expect_clean("spares", "spare flops [1-9]", ["openroad", "-exit", "scripts/floorplan_check.tcl"], env)

    # release 1.4's map on a spare flop clocked from a chain's leaf: used and out of the chain file, then free, then
    # used and stitched ahead of the chain's first flop
    chain, head = chain_head(chains_file)
    text = open(placed_file).read()
    unchained = placed("eco_unchained", used_cluster("spare_selftest", head, stitched=False))
    used_map = eco_map(os.path.join(OUT, "eco_used.tsv"), used_rows(text, "spare_selftest", head, False))
    gate_map = eco_map(os.path.join(OUT, "eco_gate.tsv"),
                       [("spare_selftest_nand2a", SPARE_NAND, "Y", "-", "spare_selftest_y")])
    stitched = placed("eco", used_cluster("spare_selftest", head, stitched=True))
    stitched_map = eco_map(os.path.join(OUT, "eco.tsv"), used_rows(text, "spare_selftest", head, True))
    stitched_chains = chain_with(chains_file, chain, "spare_selftest_flop", os.path.join(OUT, "eco_chains.tsv"))
    for name, says, layout, chains, map_path in [
        ("eco_unchained", "used spare flop spare_selftest_flop in no chain", unchained, chains_file, used_map),
        ("eco_free_clock", "spare flop spare_selftest_flop has CLK not tied", unchained, chains_file, gate_map),
        ("eco_unclocked", "used spare flop spare_selftest_flop has CLK on no clock net",
         placed("eco_unclocked", cluster("spare_selftest")), chains_file, used_map),
        ("eco_missing", "eco map names spare_selftest_flop, which is not in the layout", placed_file, chains_file, used_map),
    ]:
        env = dict(os.environ, CHECK_DEF=layout, CHECK_CHAINS=chains, CHECK_ECO_MAP=map_path)
        expect_failure(name, says, ["openroad", "-exit", "scripts/floorplan_check.tcl"], env)
    env = dict(os.environ, CHECK_DEF=stitched, CHECK_CHAINS=stitched_chains, CHECK_ECO_MAP=stitched_map)
    expect_clean("eco", "spare flops [0-9]+ free and 1 used", ["openroad", "-exit", "scripts/floorplan_check.tcl"], env,
                 watch="selftest|chain|clock|eco map")

    # the spare map view of the same change: the flop used with its new nets, and a map whose clock net is not the
    # layout's
    view = os.path.join(OUT, "eco_spares.tsv")
    expect_clean("spare_map", "spare map: .* 1 used",
                 ["python3", "scripts/spare_map.py", "--map", stitched_map, stitched, view])
    row = next(line.rstrip("\n").split("\t") for line in open(view) if line.startswith("spare_selftest_flop\t"))
    clock = used_rows(text, "spare_selftest", head, True)[0][4]
    if row[6:] != ["used", f"CLK={clock},D=spare_selftest_low,QN=spare_selftest_scan,SE={def_net(text, head, 'SE')},"
                           f"SI={def_net(text, head, 'SI')}".replace("\\", "")]:
        sys.exit(f"selftest spare_map: the spare map gives {row[6:]} for the used flop ({view})")
    wrong_map = eco_map(os.path.join(OUT, "spare_map_net.tsv"),
                        [("spare_selftest_flop", SPARE_FLOP, "CLK", "-", "spare_selftest_low")])
    expect_failure("spare_map_net", f"spare map: spare_selftest_flop CLK is on {clock} in the DEF, on spare_selftest_low",
                   ["python3", "scripts/spare_map.py", "--map", wrong_map, stitched, view])

    # the scan-shift script on the same planted flops in the placed netlist
    bench = os.path.join(OUT, "scan_tb.sv")
    for name, says, layout in [
        ("bench_unchained", "scan flop selftest_flop is on no chain", netlist_cluster("selftest")),
        ("bench_spare_clock", "spare flop spare_selftest_flop has CLK not tied",
         netlist_cluster("spare_selftest", clock_tied=False)),
        ("bench_spare_load", "spare flop spare_selftest_flop drives 1 loads from QN",
         netlist_cluster("spare_selftest", loaded=True)),
    ]:
        expect_failure(name, says, ["python3", "scripts/scan_bench.py", *srams, layout, chains_file, bench])
    expect_clean("bench_spares", "spare flops [1-9]", ["python3", "scripts/scan_bench.py", *srams,
                                                  netlist_cluster("spare_selftest"), chains_file, bench])

    # the same three cases of release 1.4's map in the placed netlist
    placed_netlist = os.path.join(BUILD, "3_place.v")
    unchained, _ = used_netlist(placed_netlist, os.path.join(OUT, "eco_unchained.v"), "spare_selftest", head, False)
    stitched, _ = used_netlist(placed_netlist, os.path.join(OUT, "eco.v"), "spare_selftest", head, True)
    tied = netlist_cluster("spare_selftest")
    moved = chains_moved(chains_file, os.path.join(OUT, "eco_unbalanced.tsv"))
    for name, says, layout, chains, map_path in [
        ("bench_eco_unchained", "used spare flop spare_selftest_flop is on no chain", unchained, chains_file, used_map),
        ("bench_eco_free_clock", "spare flop spare_selftest_flop has CLK not tied", unchained, chains_file, gate_map),
        ("bench_eco_unclocked", "used spare flop spare_selftest_flop has CLK on no clock net", tied, chains_file, used_map),
        ("bench_eco_missing", "eco map names spare_selftest_flop, which is no cell of the netlist", placed_netlist,
         chains_file, used_map),
        ("bench_eco_unbalanced", "FAIL chains unbalanced", tied, moved, gate_map),
    ]:
        expect_failure(name, says, ["python3", "scripts/scan_bench.py", "--map", map_path, *srams, layout, chains, bench])
    expect_clean("bench_eco", "1 used as scan flops", ["python3", "scripts/scan_bench.py", "--map", stitched_map, *srams,
                                                       stitched, stitched_chains, bench], watch="selftest|chain|clock|eco map")

    flow_gate("unmatched", "a constraint matches nothing", "flow/scan_stitch.tcl",
              lambda text: text + "set_load 5 [get_ports in_valid_missing]\n")
    flow_gate("unconstrained", "untimed", "flow/scan_stitch.tcl",
              lambda text: re.sub(r"set_output_delay [^\n]*scan_out[^\n]*\n", "", text))
    flow_gate("unsupplied", "supply pins on no supply net", loose_supply_script())


if __name__ == "__main__":
    main()
