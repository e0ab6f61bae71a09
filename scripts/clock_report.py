#!/usr/bin/env python3
"""Clock skew and insertion delay of a layout checkpoint, per clock, corner and sink group."""

import argparse
import os
import re
import subprocess
import sys
import tempfile

CLOCKS = ("clk", "hclk")
SCENES = ("slow", "fast")
GROUPS = ("registers", "gated_registers", "sram_pins", "gate_outputs")
# hclk has no SRAM and no clock gate, so those groups are empty for it but still reported
SESSION = r"""
set_thread_count 8
read_db $::env(CLOCK_REPORT_ODB)
source $::env(CLOCK_REPORT_CORNERS)
set ::clock_tree_built 1
read_sdc $::env(CLOCK_REPORT_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
if {[info exists ::env(CLOCK_REPORT_SPEF)] && $::env(CLOCK_REPORT_SPEF) ne ""} {
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(CLOCK_REPORT_SPEF)
  }
} else {
  estimate_parasitics -placement
}

proc arrival {pin clock scene} {
  with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
  if {[regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    return [expr {($early + $late) / 2.0}]
  }
  return ""
}

proc summary {clock scene group pins} {
  set times {}
  foreach pin $pins {
    set time [arrival $pin $clock $scene]
    if {$time ne ""} {
      lappend times $time
    }
  }
  if {[llength $times]} {
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    puts [format "CLOCK_GROUP %s %s %s %d %.1f %.1f %.1f" $clock $scene $group [llength $times] $low $mean $high]
  } else {
    puts [format "CLOCK_GROUP %s %s %s 0 - - -" $clock $scene $group]
  }
}

# Sinks behind a clock gate: registers whose clock pin is not reached by buffers alone
proc gated {pin} {
  set net [get_nets -of_objects $pin]
  while {1} {
    set drivers [get_pins -of_objects $net -filter "direction == output"]
    if {![llength $drivers]} {
      return 0
    }
    set cell [get_cells -of_objects [lindex $drivers 0]]
    set ref [get_property $cell ref_name]
    if {[string match ICG* $ref]} {
      return 1
    }
    set inputs [get_pins -of_objects $cell -filter "direction == input"]
    set net [get_nets -of_objects [lindex $inputs 0]]
  }
}

set macros {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master isBlock]} {
      lappend macros [$master getName]
    }
  }
}

foreach clock {clk hclk} {
  set free {}
  set behind {}
  set srams {}
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell ref_name] in $macros} {
      lappend srams $pin
    } elseif {[gated $pin]} {
      lappend behind $pin
    } else {
      lappend free $pin
    }
  }
  set outputs {}
  foreach cell [get_cells -filter "ref_name =~ ICG*"] {
    set out [get_pins -of_objects $cell -filter "direction == output"]
    if {[arrival $out $clock slow] ne ""} {
      lappend outputs $out
    }
  }
  foreach scene {slow fast} {
    summary $clock $scene registers $free
    summary $clock $scene gated_registers $behind
    summary $clock $scene sram_pins $srams
    summary $clock $scene gate_outputs $outputs
    foreach check {setup hold} {
      with_output_to_variable text [list report_clock_skew -$check -scene $scene -clock $clock -digits 1]
      if {[regexp {([-0-9.]+) (setup|hold) skew} $text -> skew]} {
        puts "CLOCK_SKEW $clock $scene $check $skew"
      }
    }
  }
}
puts "CLOCK_REPORT_END"
"""


def run_session(args):
    """Runs the timing session and returns its output lines."""
    corners = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow", "corners.tcl")
    environment = dict(os.environ, CLOCK_REPORT_ODB=args.odb, CLOCK_REPORT_SDC=args.sdc, CLOCK_REPORT_SPEF=args.spef or "",
                       CLOCK_REPORT_CORNERS=os.path.normpath(corners))
    with tempfile.NamedTemporaryFile("w", suffix=".tcl", delete=False) as script:
        script.write(SESSION)
    try:
        result = subprocess.run([*args.tool.split(), script.name], env=environment, capture_output=True,
                                text=True, timeout=args.timeout)
    finally:
        os.unlink(script.name)
    if args.log:
        with open(args.log, "w") as log:
            log.write(result.stdout + result.stderr)
    if result.returncode != 0:
        sys.exit(f"clock report: the timing session failed with exit code {result.returncode}")
    return result.stdout.splitlines()


def parse(lines):
    """Groups and skews by key; every CLOCK_ line must parse."""
    groups, skews, ended = {}, {}, False
    for line in lines:
        if line.startswith("CLOCK_GROUP "):
            match = re.fullmatch(r"CLOCK_GROUP (\S+) (\S+) (\S+) (\d+) (\S+) (\S+) (\S+)", line.strip())
            if not match:
                sys.exit(f"clock report: cannot parse '{line}'")
            clock, scene, group, count, *times = match.groups()
            groups[clock, scene, group] = (int(count), *[None if t == "-" else float(t) for t in times])
        elif line.startswith("CLOCK_SKEW "):
            match = re.fullmatch(r"CLOCK_SKEW (\S+) (\S+) (setup|hold) ([-0-9.]+)", line.strip())
            if not match:
                sys.exit(f"clock report: cannot parse '{line}'")
            clock, scene, check, skew = match.groups()
            skews[clock, scene, check] = float(skew)
        elif line.strip() == "CLOCK_REPORT_END":
            ended = True
    return groups, skews, ended


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--tool", required=True, help="command that runs a timing session script and exits")
    parser.add_argument("--odb", required=True)
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--spef", help="extracted parasitics; estimated from the placement without")
    parser.add_argument("--log", help="file for the session's own output")
    parser.add_argument("--from-log", help="parse this earlier session output instead of running one")
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()

    lines = open(args.from_log).read().splitlines() if args.from_log else run_session(args)
    groups, skews, ended = parse(lines)
    missing = [" ".join(key) for key in ((c, s, g) for c in CLOCKS for s in SCENES for g in GROUPS) if key not in groups]
    missing += [" ".join(key) for key in ((c, s, k) for c in CLOCKS for s in SCENES for k in ("setup", "hold")) if key not in skews]
    if not ended:
        missing.append("end of report")
    if missing:
        sys.exit("clock report: missing sections: " + ", ".join(missing))
    if not any(groups[clock, scene, "registers"][0] for clock in CLOCKS for scene in SCENES):
        sys.exit("clock report: no register clock pin was timed")

    print(f"{'clock':6} {'corner':6} {'group':16} {'sinks':>6} {'min ps':>8} {'mean ps':>8} {'max ps':>8} {'spread ps':>9}")
    for clock in CLOCKS:
        for scene in SCENES:
            for group in GROUPS:
                count, low, mean, high = groups[clock, scene, group]
                if count:
                    print(f"{clock:6} {scene:6} {group:16} {count:6d} {low:8.1f} {mean:8.1f} {high:8.1f} {high - low:9.1f}")
            print(f"{clock:6} {scene:6} {'skew (timer)':16} setup {skews[clock, scene, 'setup']:.1f} ps, "
                  f"hold {skews[clock, scene, 'hold']:.1f} ps")


if __name__ == "__main__":
    main()
