#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# gate_sim.sh: gate-level scan shift and reset simulations
# ----------------------------------------------------------------------------

set -euo pipefail

usage() {
  echo "usage: scripts/gate_sim.sh scan|scan-broken|reset|reset-bad [NETLIST]" >&2
  echo "       build folder from GATE_SIM_DIR (default build/gatesim)," >&2
  echo "       time-out per step from GATE_SIM_TIMEOUT (default 900 s)" >&2
  exit 2
}

fail() {
  echo "gate_sim: FAIL: $*" >&2
  exit 1
}

[ $# -ge 1 ] && [ $# -le 2 ] || usage
mode=$1
netlist=${2:-build/flow/final.v}
out_dir=${GATE_SIM_DIR:-build/gatesim}
repo=$(cd "$(dirname "$0")/.." && pwd)
sim_timeout=${GATE_SIM_TIMEOUT:-900}

case $mode in
  scan|scan-broken|reset|reset-bad) ;;
  *) usage ;;
esac

# ----------------------------------------------------------------------------
# Tools and models
# ----------------------------------------------------------------------------

for tool in iverilog vvp python3 timeout; do
  command -v $tool > /dev/null || fail "$tool not found"
done
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"

cell_dir=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
sram_dir=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
sram_models="$sram_dir/RM_IHPSG13_1P_512x64_c2_bm_bist.v
             $sram_dir/RM_IHPSG13_2P_256x32_c2_bm_bist.v
             $sram_dir/RM_IHPSG13_1P_core_behavioral_bm_bist.v
             $sram_dir/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
for file in "$netlist" $cell_dir/sg13g2_stdcell.v $cell_dir/sg13g2_udp.v $sram_models \
            "$repo/tb/scan_shift_tb.sv" "$repo/tb/reset_x_tb.sv"; do
  [ -s "$file" ] || fail "$file is missing or empty"
done

work=$out_dir/$mode
rm -rf "$work"
mkdir -p "$work"
netlist=$(cd "$(dirname "$netlist")" && pwd)/$(basename "$netlist")
start=$SECONDS

# The kit's flop models have zero clock-to-Q delay, so in Icarus a flop whose
# clock passes more buffers than its neighbour's samples the neighbour's new
# value and a scan bit is lost. The run-time copy gives every flop output
# 100 ps, far below the 40 ns shift period.
sed -E 's/^([[:space:]]*)buf \((Q|Q_N), /\1buf #(0.1) (\2, /' \
  $cell_dir/sg13g2_stdcell.v > "$work/sg13g2_stdcell_q.v"
patched=$(grep -c 'buf #(0.1) (Q' "$work/sg13g2_stdcell_q.v" || true)
[ "$patched" -gt 0 ] || fail "no flop output found to delay in sg13g2_stdcell.v"

# ----------------------------------------------------------------------------
# Netlist analysis
# ----------------------------------------------------------------------------

# Writes chains.txt, plusargs.txt, macro_enables.svh and stubs.v into the
# work folder. Given a chain number it also writes broken.v, where the middle
# flop of that chain takes its scan data from its predecessor's scan net, so
# the predecessor drops out of the chain, and one macro's A_MEN is scan_en.
analyze() {
  python3 - "$@" <<'PY'
import re
import sys

netlist, work, models = sys.argv[1], sys.argv[2], sys.argv[3:5]
break_chain = int(sys.argv[5]) if len(sys.argv) > 5 else None
text = open(netlist).read()

# module body statements
head = re.search(r'\bmodule\s+chowan_dnr\b', text)
if not head:
    sys.exit('analyze: no module chowan_dnr in ' + netlist)
body_start = text.find(';', head.end()) + 1
body_end = text.find('endmodule', body_start)
if body_start == 0 or body_end < 0:
    sys.exit('analyze: module chowan_dnr is incomplete in ' + netlist)

def net_key(token):
    token = token.strip()
    if token.startswith('\\'):
        return '\\' + token[1:].split()[0]
    return re.sub(r'\s+', '', token)

def split_pins(arguments):
    pins = []
    index = 0
    while True:
        dot = arguments.find('.', index)
        if dot < 0:
            return pins
        name = re.match(r'\.([A-Za-z_][A-Za-z0-9_]*)\s*\(', arguments[dot:])
        if not name:
            sys.exit('analyze: unparsed connection: ' + arguments[dot:dot + 80])
        position = dot + name.end()
        depth = 1
        value_start = position
        while depth:
            if position >= len(arguments):
                sys.exit('analyze: unbalanced connection: ' + arguments[dot:dot + 80])
            char = arguments[position]
            if char == '\\':
                while position < len(arguments) and not arguments[position].isspace():
                    position += 1
                continue
            if char == '(':
                depth += 1
            elif char == ')':
                depth -= 1
            position += 1
        pins.append((name.group(1), arguments[value_start:position - 1].strip(), value_start, position - 1))
        index = position

cells = []
assigns = []
statement_start = body_start
for match in re.finditer(r';', text[body_start:body_end]):
    end = body_start + match.start()
    statement = text[statement_start:end]
    offset = statement_start
    statement_start = end + 1
    stripped = statement.strip()
    if not stripped or re.match(r'(input|output|inout|wire|supply0|supply1)\b', stripped):
        continue
    if stripped.startswith('assign'):
        lhs, rhs = stripped[len('assign'):].split('=', 1)
        assigns.append((net_key(lhs), net_key(rhs)))
        continue
    instance = re.match(r'\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(', statement)
    if not instance:
        sys.exit('analyze: unparsed statement: ' + stripped[:120])
    arguments = statement[instance.end():statement.rindex(')')]
    pins = split_pins(arguments)
    base = offset + instance.end()
    cells.append({
        'type': instance.group(1),
        'name': instance.group(2).lstrip('\\'),
        'pins': {pin: (value, base + first, base + last) for pin, value, first, last in pins},
    })

# models and stubs
defined = set()
for model in models:
    defined.update(re.findall(r'^\s*module\s+([A-Za-z_][A-Za-z0-9_]*)', open(model).read(), re.M))
for model in re.split(r'\s+', open(work + '/sram_models.txt').read().strip()):
    defined.update(re.findall(r'^\s*module\s+([A-Za-z_][A-Za-z0-9_]*)', open(model).read(), re.M))
stubs = {}
for cell in cells:
    if cell['type'] in defined:
        continue
    if not re.search(r'fill|decap|tap|antenna', cell['type']):
        sys.exit('analyze: no simulation model for cell %s (%s)' % (cell['type'], cell['name']))
    stubs.setdefault(cell['type'], set()).update(cell['pins'])
with open(work + '/stubs.v', 'w') as stub_file:
    for cell_type, pins in sorted(stubs.items()):
        ports = ', '.join(sorted(pins))
        stub_file.write('module %s (%s);\n' % (cell_type, ports))
        for pin in sorted(pins):
            stub_file.write('  input %s;\n' % pin)
        stub_file.write('endmodule\n')
        print('analyze: empty model for %s (%d instances)' % (cell_type, sum(c['type'] == cell_type for c in cells)))

# connectivity
outputs = {'X', 'Y', 'Q', 'Q_N', 'GCLK', 'L_HI', 'L_LO', 'Z', 'A_DOUT', 'B_DOUT'}
loads = {}
drivers = {}
for index, cell in enumerate(cells):
    for pin, (value, first, last) in cell['pins'].items():
        if value.startswith('{') or not value:
            continue
        table = drivers if pin in outputs else loads
        table.setdefault(net_key(value), []).append((index, pin))
aliases = {}
for lhs, rhs in assigns:
    aliases.setdefault(rhs, []).append(lhs)
    drivers.setdefault(lhs, []).append((None, 'assign'))

def is_buffer(cell):
    return re.match(r'sg13g2_(buf|dlygate)', cell['type']) and set(cell['pins']) == {'A', 'X'}

scan_flops = [index for index, cell in enumerate(cells) if 'SCD' in cell['pins']]

def successors(net):
    reached = []
    pending = [net]
    seen = set()
    while pending:
        current = pending.pop()
        if current in seen:
            continue
        seen.add(current)
        reached.append(current)
        pending.extend(aliases.get(current, []))
        for index, pin in loads.get(current, []):
            if pin == 'A' and is_buffer(cells[index]):
                pending.append(net_key(cells[index]['pins']['X'][0]))
    flops = []
    for current in reached:
        flops.extend(index for index, pin in loads.get(current, []) if pin == 'SCD')
    return reached, flops

errors = 0
chains = []
links = []
owner = {}
for chain in range(8):
    net = 'scan_in[%d]' % chain
    port = 'scan_out[%d]' % chain
    order = []
    buffered = 0
    while True:
        reached, flops = successors(net)
        if len(flops) == 1 and port not in reached:
            flop = flops[0]
            if flop in owner:
                print('analyze: chain %d reaches %s a second time' % (chain, cells[flop]['name']))
                errors += 1
                break
            owner[flop] = chain
            order.append(flop)
            if net_key(cells[flop]['pins']['SCD'][0]) != net:
                buffered += 1
            net = net_key(cells[flop]['pins']['Q'][0])
            continue
        if not flops and port in reached:
            break
        print('analyze: chain %d stops after %d flops at net %s (%d scan loads, port %s)'
              % (chain, len(order), net, len(flops), 'reached' if port in reached else 'not reached'))
        errors += 1
        break
    chains.append(order)
    links.append(buffered)
    port_drivers = drivers.get(port, [])
    if len(port_drivers) > 1:
        names = ['assign' if index is None else '%s %s' % (cells[index]['type'], cells[index]['name'])
                 for index, pin in port_drivers]
        print('analyze: %s has %d drivers: %s' % (port, len(port_drivers), ', '.join(names)))

with open(work + '/chains.txt', 'w') as report:
    for chain, order in enumerate(chains):
        first = cells[order[0]]['name'] if order else '-'
        last = cells[order[-1]]['name'] if order else '-'
        line = 'chain %d  %5d flops  %4d buffered links  first %s  last %s' % (
            chain, len(order), links[chain], first, last)
        report.write(line + '\n')
        print('analyze: ' + line)
    traced = sum(len(order) for order in chains)
    line = 'scan flops  %d in netlist  %d on chains' % (len(scan_flops), traced)
    report.write(line + '\n')
    print('analyze: ' + line)
if traced != len(scan_flops):
    print('analyze: %d scan flops are on no chain' % (len(scan_flops) - traced))
    errors += 1

with open(work + '/plusargs.txt', 'w') as plusargs:
    for chain, order in enumerate(chains):
        plusargs.write('+length%d=%d\n' % (chain, len(order)))
    plusargs.write('+flops=%d\n' % len(scan_flops))

# macro enable pins, as the bench sees them
enables = []
for cell in cells:
    if cell['type'].startswith('RM_'):
        for pin in sorted(cell['pins']):
            if re.fullmatch(r'[AB]_(MEN|BIST_EN|BIST_MEN)', pin):
                enables.append((cell['name'], pin))
if not enables:
    sys.exit('analyze: no macro enable pins found')
with open(work + '/macro_enables.svh', 'w') as include:
    include.write('localparam int MACRO_ENABLES = %d;\n' % len(enables))
    include.write('wire [MACRO_ENABLES-1:0] macro_enable;\n')
    for index, (name, pin) in enumerate(enables):
        include.write('assign macro_enable[%d] = dut.\\%s .%s;\n' % (index, name, pin))
    include.write('function automatic string macro_enable_name(int index);\n  case (index)\n')
    for index, (name, pin) in enumerate(enables):
        include.write('    %d: return "%s/%s";\n' % (index, name, pin))
    include.write('    default: return "?";\n  endcase\nendfunction\n')
print('analyze: %d macro enable pins on %d macros' % (len(enables), len({name for name, pin in enables})))

if break_chain is not None:
    order = chains[break_chain]
    if len(order) < 4:
        sys.exit('analyze: chain %d is too short to break' % break_chain)
    victim = cells[order[len(order) // 2]]
    previous = cells[order[len(order) // 2 - 1]]
    value, first, last = victim['pins']['SCD']
    new_value = previous['pins']['SCD'][0]
    if new_value.startswith('\\'):
        new_value += ' '
    edits = [(first, last, new_value)]
    print('analyze: break chain %d at flop %d: %s SCD %s -> %s, so %s drops out'
          % (break_chain, len(order) // 2, victim['name'], value, new_value, previous['name']))

    # one macro enable follows scan_en, so it rises for the whole shift
    macro = next(cell for cell in cells if cell['type'].startswith('RM_') and 'A_MEN' in cell['pins'])
    value, first, last = macro['pins']['A_MEN']
    edits.append((first, last, 'scan_en'))
    print('analyze: break %s A_MEN %s -> scan_en' % (macro['name'], value))

    for first, last, new_value in sorted(edits, reverse=True):
        text = text[:first] + new_value + text[last:]
    with open(work + '/broken.v', 'w') as broken:
        broken.write(text)

sys.exit(1 if errors else 0)
PY
}

# ----------------------------------------------------------------------------
# Compile and run
# ----------------------------------------------------------------------------

compile_bench() {
  local bench=$1 design=$2 image=$3
  timeout $sim_timeout iverilog -g2012 -DFUNCTIONAL -I "$work" -o "$image" \
    "$bench" "$design" "$work/sg13g2_stdcell_q.v" $cell_dir/sg13g2_udp.v \
    $sram_models "$work/stubs.v" > "$image.log" 2>&1 || {
      status=$?
      grep -v -e 'ifnone with an edge-sensitive' -e 'Timing checks are not supported' "$image.log" | head -20 >&2
      [ $status -eq 124 ] && fail "compile of $(basename "$bench") timed out"
      fail "compile of $(basename "$bench") failed, see $image.log"
    }
}

run_bench() {
  local image=$1 log=$2
  shift 2
  local status=0
  timeout $sim_timeout vvp -n "$image" "$@" > "$log" 2>&1 || status=$?
  [ $status -eq 124 ] && fail "simulation timed out after $sim_timeout s, see $log"
  return $status
}

echo "$sram_models" > "$work/sram_models.txt"

case $mode in
  scan|scan-broken)
    status=0
    analyze "$netlist" "$work" "$work/sg13g2_stdcell_q.v" $cell_dir/sg13g2_udp.v \
      $( [ $mode = scan-broken ] && echo 3 ) | tee "$work/analyze.log" || status=$?
    [ -s "$work/plusargs.txt" ] && [ -s "$work/macro_enables.svh" ] || fail "netlist analysis failed"
    design=$netlist
    if [ $mode = scan-broken ]; then
      [ $status -eq 0 ] || fail "the unbroken netlist does not trace"
      design=$work/broken.v
      [ -s "$design" ] || fail "no broken netlist was written"

      # The trace of the broken copy must see the dropped flop.
      mkdir -p "$work/broken_trace"
      echo "$sram_models" > "$work/broken_trace/sram_models.txt"
      trace_status=0
      analyze "$design" "$work/broken_trace" "$work/sg13g2_stdcell_q.v" $cell_dir/sg13g2_udp.v \
        > "$work/broken_trace.log" || trace_status=$?
      grep -e 'on no chain' -e 'scan flops' "$work/broken_trace.log" | sed 's/^/broken trace: /'
      [ $trace_status -ne 0 ] || fail "the trace of the broken netlist passed"
    elif [ $status -ne 0 ]; then
      echo "gate_sim: scan chain trace reported errors, simulating anyway" >&2
    fi

    compile_bench "$repo/tb/scan_shift_tb.sv" "$design" "$work/scan_shift.vvp"
    sim_status=0
    run_bench "$work/scan_shift.vvp" "$work/scan_shift.log" $(cat "$work/plusargs.txt") || sim_status=$?
    grep -e '^scan ' "$work/scan_shift.log" || true
    [ $sim_status -eq 0 ] || fail "simulation exited with status $sim_status, see $work/scan_shift.log"
    chain_lines=$(grep -c '^scan chain [0-7] .* \(PASS\|FAIL\)$' "$work/scan_shift.log" || true)
    [ "$chain_lines" -eq 8 ] || fail "$chain_lines of 8 chain result lines found"
    summary=$(grep '^scan summary' "$work/scan_shift.log" || true)
    [ -n "$summary" ] || fail "no summary line"

    if [ $mode = scan ]; then
      [ $status -eq 0 ] || fail "scan chain trace reported errors"
      case $summary in *" PASS") ;; *) fail "scan shift" ;; esac
    else
      grep -q '^scan chain 3 .* FAIL$' "$work/scan_shift.log" || fail "the broken chain 3 was not reported"
      grep -q '^scan macro enables .* FAIL$' "$work/scan_shift.log" || fail "the raised macro enable was not reported"
      case $summary in *" FAIL") ;; *) fail "the broken netlist passed" ;; esac
      others=$(grep '^scan chain [0-24-7] ' "$work/scan_shift.log" | grep -c ' FAIL$' || true)
      echo "gate_sim: broken chain 3 and the raised macro enable reported FAIL ($others other chains failed)"
    fi
    ;;

  reset|reset-bad)
    analyze "$netlist" "$work" "$work/sg13g2_stdcell_q.v" $cell_dir/sg13g2_udp.v \
      > "$work/analyze.log" || true
    [ -f "$work/stubs.v" ] || fail "netlist analysis failed, see $work/analyze.log"
    compile_bench "$repo/tb/reset_x_tb.sv" "$netlist" "$work/reset_x.vvp"
    if [ $mode = reset ]; then
      cases="normal"
    else
      cases="core fabric"
    fi

    # the bad cases run side by side, one thread each
    pids=""
    for case_name in $cases; do
      ( run_bench "$work/reset_x.vvp" "$work/reset_$case_name.log" +bad_reset=$case_name ) &
      pids="$pids $!"
    done
    statuses=""
    for pid in $pids; do
      status=0
      wait $pid || status=$?
      statuses="$statuses $status"
    done

    for case_name in $cases; do
      log=$work/reset_$case_name.log
      grep -e '^reset ' "$log" | sed "s/^/[$case_name] /" || true
      summary=$(grep '^reset summary' "$log" || true)
      [ -n "$summary" ] || fail "no summary line in $log"
      if [ $mode = reset ]; then
        case $summary in *" PASS") ;; *) fail "reset four-state check" ;; esac
      else
        case $summary in *" FAIL") ;; *) fail "bad reset case $case_name passed" ;; esac
      fi
    done
    for status in $statuses; do
      [ $status -eq 0 ] || fail "a simulation exited with status $status"
    done
    ;;
esac

case $mode in
  *-*) echo "gate_sim: $mode PASS, the bench failed as expected, in $((SECONDS - start)) s ($(basename "$netlist"))" ;;
  *)   echo "gate_sim: $mode PASS in $((SECONDS - start)) s ($(basename "$netlist"))" ;;
esac
