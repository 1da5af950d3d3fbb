#!/usr/bin/env perl
use strict;
use warnings;
use Getopt::Long;

my $release_names = 0;
my @cut;
my $list;
GetOptions('release-names' => \$release_names, 'cut=s' => \@cut, 'list=s' => \$list)
  and @ARGV == 2
  or die "usage: release_netlist.pl [--release-names] [--cut REGISTER].. [--list FILE] IN OUT\n";
my ($in, $out) = @ARGV;

open my $source, '<', $in or die "$in: $!\n";
my $text = do { local $/; <$source> };
close $source;

# release 1.2 names: u_pairs[s * 8 + e] is now u_slices[s].pairs[e]
if ($release_names) {
  my $renamed = $text =~ s/\\u_adapter\.u_pairs\[(\d+)\]/sprintf('\\u_adapter.u_slices[%d].pairs[%d]', int($1 \/ 8), $1 % 8)/ge;
  die "$in: no u store under its release 1.2 name\n" unless $renamed;
}

# cut registers become inputs of the same name on both sides
my %count = map { $_ => 0 } @cut;
my @ports;
my @cells = split /(?<=;\n)/, $text;
for my $cell (@cells) {
  next unless $cell =~ /^\s*\\\$_DFF\w*\s+\\(\S+?)\$_DFF\w*\s+\(/;
  my $bit = $1;
  (my $register = $bit) =~ s/\[\d+\]$//;
  next unless exists $count{$register};
  $cell =~ /\.Q\((\\\S+ |\w+)\)/ or die "$bit: no output\n";
  my $net = $1;
  my $port = "\\cut.$bit ";
  push @ports, $port;
  $cell = "  assign $net = $port;\n";
  $count{$register}++;
}
$text = join '', @cells;

for my $register (@cut) {
  die "$register: no register of that name in $in\n" unless $count{$register};
}

if (@ports) {
  $text =~ s/^(module\s+\S+\()/$1 . join(', ', @ports) . ', '/me or die "$in: no module header\n";
  my $inputs = join '', map { "  input $_;\n" } @ports;
  $text =~ s/^(module\s[^;]*;\n)/$1$inputs/m;
}

open my $result, '>', $out or die "$out: $!\n";
print $result $text;
close $result;

if (defined $list) {
  open my $names, '>', $list or die "$list: $!\n";
  print $names map { (my $name = $_) =~ s/^\\cut\.|\s+$//g; "$name\n" } sort @ports;
  close $names;
}
