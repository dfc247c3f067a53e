# =============================================================================
# scan_shift_bench.tcl  Writes the scan shift testbench of one level
# =============================================================================

foreach word $argv {
    if {![regexp {^([a-z]+)=(.*)$} $word -> key value]} {
        puts stderr "scan_shift_bench.tcl: expected key=value, got '$word'"
        exit 2
    }
    dict set option $key $value
}
foreach key {top netlist chains out} {
    if {![dict exists $option $key]} {
        puts stderr "scan_shift_bench.tcl: $key= is missing"
        exit 2
    }
}
set top [dict get $option top]
set partitions {}
if {[dict exists $option partitions]} { set partitions [dict get $option partitions] }

proc fail {text} {
    puts stderr "FAIL  scan_shift  $text"
    exit 1
}

proc read_file {path} {
    if {[catch {open $path} channel]} { fail $channel }
    set text [read $channel]
    close $channel
    return $text
}

# -----------------------------------------------------------------------------
# Chain lists
# -----------------------------------------------------------------------------

# Returns {clock length} for each chain of a list written by the layout flow,
# in chain order. Every line must be a chain header or a flop under one.
proc read_chains {path} {
    set chains {}
    set index -1
    set counted 0
    foreach line [split [read_file $path] \n] {
        if {[string trim $line] eq ""} { continue }
        if {[regexp {^chain (\d+) clock (\S+) length (\d+)$} $line -> number clock length]} {
            if {$index >= 0 && $counted != [lindex $chains end 1]} {
                fail "$path: chain $index lists $counted flops under a length of [lindex $chains end 1]"
            }
            if {$number != $index + 1} { fail "$path: chain $number follows chain $index" }
            set index $number
            set counted 0
            lappend chains [list $clock $length]
        } elseif {$index >= 0 && [regexp {^\s+\S+$} $line]} {
            incr counted
        } else {
            fail "$path: unread line '$line'"
        }
    }
    if {$index < 0} { fail "$path: no chain" }
    if {$counted != [lindex $chains end 1]} {
        fail "$path: chain $index lists $counted flops under a length of [lindex $chains end 1]"
    }
    return $chains
}

# The level's own chains come first, then each partition's chains in the
# order of the instances given, as the specification numbers them.
set chains [read_chains [dict get $option chains]]
set sources {}
for {set index 0} {$index < [llength $chains]} {incr index} {
    lappend sources "$top chain $index"
}
foreach {instance path} [string map {= " "} $partitions] {
    set index 0
    foreach chain [read_chains $path] {
        lappend chains $chain
        lappend sources "$instance chain $index"
        incr index
    }
}

# -----------------------------------------------------------------------------
# Ports of the netlist
# -----------------------------------------------------------------------------

set netlist [read_file [dict get $option netlist]]
set start [lindex [regexp -indices -inline "\\ymodule\\s+$top\\s*\\(" $netlist] 0]
if {$start eq ""} {
    fail "[dict get $option netlist] holds no module $top"
}
set body [string range $netlist [lindex $start 1] [string first endmodule $netlist [lindex $start 1]]]
set widths {}
foreach name {scan_in scan_out} {
    if {[regexp "(input|output)\\s+\\\[(\\d+):0\\\]\\s+$name\\s*;" $body -> direction high]} {
        dict set widths $name [expr {$high + 1}]
    } elseif {[regexp "(input|output)\\s+$name\\s*;" $body]} {
        dict set widths $name 1
    } else {
        fail "$top has no port $name"
    }
}
if {[dict get $widths scan_in] != [llength $chains] || [dict get $widths scan_out] != [llength $chains]} {
    fail "$top has [dict get $widths scan_in] scan inputs and [dict get $widths scan_out] scan outputs\
          for [llength $chains] chains"
}

set clocks [lsort -unique [lmap chain $chains {lindex $chain 0}]]
foreach clock $clocks {
    if {![regexp "input\\s+$clock\\s*;" $body]} { fail "$top has no clock input $clock" }
}

# -----------------------------------------------------------------------------
# Testbench
# -----------------------------------------------------------------------------

set count   [llength $chains]
set lengths [join [lmap chain $chains {lindex $chain 1}] ", "]
set longest [tcl::mathfunc::max {*}[lmap chain $chains {lindex $chain 1}]]
set ports   [join [lmap port [concat $clocks {scan_en scan_in scan_out}] {
    format "    .%-8s (%s)" $port [expr {$port in $clocks ? "shift_clk" : $port}]
}] ",\n"]
set names   [join [lmap source $sources {string cat \"$source\"}] ",\n    "]
set bench   [file tail [file rootname [dict get $option out]]]

set text [string map [list @BENCH@ $bench @TOP@ $top @COUNT@ $count @LENGTHS@ $lengths \
    @LONGEST@ $longest @PORTS@ $ports @SOURCES@ $names] {// ============================================================================
// @BENCH@.sv  Scan shift through every chain of @TOP@
// ============================================================================

`timescale 1ns / 1ps

module @BENCH@;

  localparam int    CHAINS  = @COUNT@;
  localparam int    LENGTH [CHAINS] = '{@LENGTHS@};
  localparam string SOURCE [CHAINS] = '{
    @SOURCES@
  };
  localparam int    LONGEST = @LONGEST@;
  localparam int    BITS    = 256;
  localparam real   PERIOD  = 5.0;

  logic              shift_clk;
  logic              scan_en;
  logic [CHAINS-1:0] scan_in;
  wire  [CHAINS-1:0] scan_out;

  // Every other input is left open, so it stays unknown throughout.
  @TOP@ dut (
@PORTS@
  );

  initial begin
    shift_clk = 1'b0;
    forever #(PERIOD / 2.0) shift_clk = ~shift_clk;
  end

  // --------------------------------------------------------------------------
  // Shift and compare
  // --------------------------------------------------------------------------

  // Each flop of the scan cell drives only QN, so a chain of odd length
  // returns its pattern inverted.
  logic [BITS-1:0] pattern [CHAINS];
  int              wrong   [CHAINS];
  int              errors;

  initial begin
    logic [31:0] state;
    scan_en = 1'b1;
    scan_in = '0;
    errors  = 0;
    state   = 32'h1D87_2B41;
    for (int chain = 0; chain < CHAINS; chain++) begin
      wrong[chain] = 0;
      for (int bit_index = 0; bit_index < BITS; bit_index++) begin
        state = {state[30:0], state[31] ^ state[21] ^ state[1] ^ state[0]};
        pattern[chain][bit_index] = state[0];
      end
    end

    for (int cycle = 0; cycle < LONGEST + BITS; cycle++) begin
      @(negedge shift_clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        int out_index;
        out_index = cycle - LENGTH[chain];
        if (out_index >= 0 && out_index < BITS) begin
          logic expected;
          expected = pattern[chain][out_index] ^ LENGTH[chain][0];
          if (scan_out[chain] !== expected) begin
            if (wrong[chain] < 4)
              $display("chain %0d: bit %0d out as %b after %0d shifts, expected %b",
                       chain, out_index, scan_out[chain], cycle, expected);
            wrong[chain]++;
          end
        end
        scan_in[chain] = cycle < BITS ? pattern[chain][cycle] : 1'b0;
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d (%s): %0d flops, %0d of %0d bits wrong", chain, SOURCE[chain], LENGTH[chain],
               wrong[chain], BITS);
      errors += wrong[chain];
    end
    if (errors != 0) begin
      $error("scan shift: %0d bits wrong", errors);
      $display("SCAN SHIFT FAIL @TOP@");
    end else begin
      $display("SCAN SHIFT PASS @TOP@, %0d chains", CHAINS);
    end
    $finish;
  end

endmodule
}]

file mkdir [file dirname [dict get $option out]]
set channel [open [dict get $option out] w]
puts -nonewline $channel $text
close $channel
puts "[dict get $option out]: $count chains, longest $longest flops"
