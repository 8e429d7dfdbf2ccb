#!/usr/bin/perl
# Register names for a paired proof
#
# Usage: perl tools/equiv_names.pl REFERENCE_IN REFERENCE_OUT NETLIST_IN NETLIST_OUT
# Rewrites the reference of gatesyn ref and a copy of the flow's netlist so that eqcheck pairs their registers by
# name. Only names change in the netlist. The reference keeps what it computes, and bits without a flop in the
# netlist read as x, which the proof takes as free.

use strict;
use warnings;

my ($reference_in, $reference_out, $netlist_in, $netlist_out) = @ARGV;
die "usage: equiv_names.pl REFERENCE_IN REFERENCE_OUT NETLIST_IN NETLIST_OUT\n" unless defined $netlist_out;
local $/;

# Read the flops of the netlist, named by synthesis as the RTL bit with a tag ($_DFFE_PP_)
open(my $file, '<', $netlist_in) or die "cannot read $netlist_in\n";
my $netlist = <$file>;
close $file;
my %flop;
while ($netlist =~ /^\s*\w+\s+\\(\S+?)\$_[A-Z0-9_]+_\s/mg) {
  $flop{$1} = 1;
}

# Read the wires of the reference and the ones that its registers drive
open($file, '<', $reference_in) or die "cannot read $reference_in\n";
my $reference = <$file>;
close $file;
my %range;
while ($reference =~ /^\s*wire\s+(?:\[(\d+):(\d+)\]\s+)?\\(\S+)\s;/mg) {
  $range{$3} = defined $1 ? [$1, $2] : undef;
}
my %stored;
while ($reference =~ /\\\$dff\s+\#\(.*?\)\s+\S+\s+\(\s*\.CLK\([^()]*\),\s*\.D\([^()]*\),\s*\.Q\(\\(\S+)\s(?:\[[\d:]+\])?\s*\)\s*\);/sg) {
  $stored{$1} = 1 if exists $range{$1};
}

# Rename those wires in every reader
# eqcheck pairs a register by name only where the vector on its Q carries the cell's own name.
$reference =~ s{\\(\S+)(?=\s)}{exists $stored{$1} ? "\\$1\$value" : "\\$1"}ge;

# Rewrite each register to store the complement, as the library's flops do (next_state "!D")
my (%partner, @wires, @unknowns);
my ($words, $unknown_bits, $left) = (0, 0, 0);
my $invert = sub {
  my ($width, $cell, $input, $output) = @_;
  return "\\\$not  #(.A_SIGNED(32'd0), .A_WIDTH(32'd$width), .Y_WIDTH(32'd$width)) $cell  (.A($input), .Y($output));\n  ";
};
$reference =~ s{\\\$dff\s+\#\((.*?)\)\s+(\S+)\s+\(\s*\.CLK\(([^()]*)\),\s*\.D\(([^()]*)\),\s*\.Q\(([^()]*)\)\s*\);}{
  my ($parameters, $cell, $clock, $data, $value) = ($1, $2, $3, $4, $5);
  my ($width) = $parameters =~ /\.WIDTH\(32'd(\d+)\)/;
  if (defined $width && $value =~ /^\\(\S+)\$value\s(?:\[(\d+)(?::(\d+))?\])?\s*$/ && exists $stored{$1}) {
    my ($wire, $high, $low) = ($1, $2, $3);
    $low //= $high;
    my $name = defined $high ? "$wire\[$high:$low\]" : $wire;
    my (@bits, @targets);
    if (defined $high) {
      @bits = map { "$wire\[$_\]" } $low .. $high;
      @targets = map { "\\$wire\$value [$_]" } $low .. $high;
    } elsif (defined $range{$wire}) {
      @bits = map { "$wire\[$_\]" } $range{$wire}[1] .. $range{$wire}[0];
      @targets = map { "\\$wire\$value [$_]" } $range{$wire}[1] .. $range{$wire}[0];
    } else {
      @bits = ($wire);
      @targets = ("\\$wire\$value ");
    }
    die "the register $name has $width bits, its wire " . scalar(@bits) . "\n" unless @bits == $width;
    $words++;
    my @missing = grep { !$flop{$bits[$_]} } 0 .. $#bits;
    push @wires, "  wire [" . ($width - 1) . ":0] \\$name\$d ;\n";
    my $text = $invert->($width, "\\$name\$din ", $data, "\\$name\$d ");

    # Keep a whole word as one register
    # A one-bit register drives bit 0 of a two-bit wire, because eqcheck reads a one-bit wire as a scalar.
    if (!@missing) {
      die "the name $name is taken\n" if exists $range{$name} && $name ne $wire;
      $partner{$bits[$_]} = "$name\[$_\]" for 0 .. $#bits;
      my $output = $width == 1 ? "\\$name [0]" : "\\$name ";
      push @wires, "  wire [" . ($width == 1 ? 1 : $width - 1) . ":0] \\$name ;\n";
      $text .= "\\\$dff  #($parameters) \\$name  (.CLK($clock), .D(\\$name\$d ), .Q($output));\n  ";
      $text .= $invert->($width, "\\$name\$qout ", $output, $value);

    # Split a word with removed bits into one register a bit, and read the removed bits as x
    } else {
      my %removed = map { $_ => 1 } @missing;
      (my $one = $parameters) =~ s/\.WIDTH\(32'd\d+\)/.WIDTH(32'd1)/;
      for my $index (0 .. $#bits) {
        if ($removed{$index}) {
          push @unknowns, "  assign $targets[$index] = 1'bx;\n";
          next;
        }
        die "the name $bits[$index] is taken\n" if exists $range{$bits[$index]};
        $partner{$bits[$index]} = "$bits[$index]\[0\]";
        push @wires, "  wire [1:0] \\$bits[$index] ;\n";
        $text .= "\\\$dff  #($one) \\$bits[$index]  (.CLK($clock), .D(\\$name\$d [$index]), .Q(\\$bits[$index] [0]));\n  ";
        $text .= $invert->(1, "\\$bits[$index]\$qout ", "\\$bits[$index] [0]", $targets[$index]);
      }
      $unknown_bits += @missing;
    }
    $text =~ s/\n  $//;
    $text
  } else {
    $left++;
    $&
  }
}gse;
$reference =~ s{^(module\s[^;]*;\n)}{$1 . join('', @wires)}mse;
$reference =~ s{^endmodule}{join('', @unknowns) . "endmodule"}me;
open($file, '>', $reference_out) or die "cannot write $reference_out\n";
print $file $reference;
close $file;

# Name each flop of the netlist as its partner
my $renamed = 0;
$netlist =~ s{^(\s*\w+\s+)\\(\S+?)\$_[A-Z0-9_]+_(\s)}{exists $partner{$2} ? do { $renamed++; "$1\\$partner{$2}$3" } : $&}mge;
open($file, '>', $netlist_out) or die "cannot write $netlist_out\n";
print $file $netlist;
close $file;

printf "registers: %d words, %d left as written, %d bits read as x; flops: %d of %d renamed\n",
  $words, $left, $unknown_bits, $renamed, scalar(keys %flop);
exit($left == 0 && $renamed == keys %flop ? 0 : 1);
