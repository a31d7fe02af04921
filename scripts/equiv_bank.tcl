# Tag bank equivalence against an earlier commit

# Usage: BASE=commit OUT=folder [CASE=tests/cases/NAME.patch] yosys -c scripts/equiv_bank.tcl
# The bank of the working tree, with CASE applied to a copy of it, is proved equal to the bank of
# BASE. Registers that only one side has are allowed, because the induction proves every matched
# signal from the matched signals of earlier cycles.

yosys -import

set base $::env(BASE)
set out $::env(OUT)
set case_file [expr {[info exists ::env(CASE)] ? $::env(CASE) : ""}]
set steps 4
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

proc fail {message} {
  puts "EQUIV FAIL: $message"
  exit 1
}

# Export both sides' RTL
file delete -force $out/gold $out/gate
file mkdir $out/gold $out/gate
if {[catch {exec sh -c "git archive [list $base] rtl | tar -x -C [list $out/gold]"} message]} {
  fail "cannot export the RTL of $base: $message"
}
file copy rtl $out/gate/rtl
if {$case_file ne ""} {
  puts "equiv: applying case $case_file"
  if {[catch {exec patch -p1 -d $out/gate -i [file normalize $case_file]} message]} {
    fail "cannot apply $case_file: $message"
  }
}

# List the bank's files in the order that make uses
proc bank_files {root} {
  set files [list $root/rtl/llc_pkg.sv]
  lappend files {*}[lsort [glob $root/rtl/common/*.sv]]
  lappend files {*}[lsort [glob $root/rtl/bank/*.sv]]
  return $files
}

# Read the macros as black boxes
proc read_macros {lib_dir} {
  foreach macro {fakeram_256x128 fakeram_256x64 fakeregfile_128x64} {
    read_liberty -lib $lib_dir/$macro.lib
  }
}

# Elaborate and flatten one side, then stash it. Read arrays as registers, so that their words are
# matched by name.
foreach side {gold gate} {
  puts "equiv: reading the $side bank from $out/$side"
  design -reset
  read_macros $lib_dir
  read_slang --threads 2 --no-implicit-memories --top tag_bank {*}[bank_files $out/$side]
  hierarchy -check -top tag_bank
  yosys proc
  flatten
  opt_clean
  select -assert-none t:\$mem* t:\$memrd* t:\$memwr*
  yosys rename tag_bank $side
  design -stash $side
}

# Match the two sides by name
design -reset
read_macros $lib_dir
design -copy-from gold -as gold gold
design -copy-from gate -as gate gate
equiv_make gold gate equiv
hierarchy -top equiv
tee -o $out/make_status.txt equiv_status

# Prove the matched signals, first in their own cones, then by induction over the registers
puts "equiv: proving with equiv_simple and equiv_induct over $steps cycles"
equiv_simple -seq $steps

# Take the outputs of macros whose inputs differ as free, so that they prove nothing
equiv_induct -seq $steps -ignore-unknown-cells
tee -o $out/equiv_status.txt equiv_status

# Fail on every unproven signal, so that an undecided proof is a failure
set file [open $out/equiv_status.txt]
set status [read $file]
close $file
if {![regexp {Found (\d+) \$equiv cells in equiv:} $status -> total]} {
  fail "no status line from equiv_status"
}
if {![regexp {Of those cells (\d+) are proven and (\d+) are unproven} $status -> proven unproven]} {
  if {[regexp {Equivalence successfully proven!} $status]} {
    set proven $total
    set unproven 0
  } else {
    fail "unread equiv_status report"
  }
}
puts "equiv: $total matched signals, $proven proven, $unproven unproven"
if {$total == 0} {
  fail "no signal of the two banks was matched"
}
if {$unproven > 0} {
  foreach line [split $status "\n"] {
    if {[string match "*Unproven \$equiv*" $line]} {
      puts $line
    }
  }
  fail "$unproven of $total matched signals are not proven equal to $base"
}
puts "EQUIV PASS: the bank equals the bank of $base"
