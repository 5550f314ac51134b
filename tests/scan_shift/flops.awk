# Flops of a netlist

# Read statement by statement
BEGIN {
  RS = ";"
}

# Net names of a connection, split at the commas of a concatenation
function add_references(text,    parts, count, i) {
  gsub(/[{}]/, "", text)
  count = split(text, parts, ",")
  for (i = 1; i <= count; i++) {
    gsub(/^ +| +$/, "", parts[i])
    if (parts[i] != "") references[parts[i]]++
  }
}

# Join each statement onto one line
{
  gsub(/[ \t\r\n]+/, " ")
  sub(/^ /, "")
}

$1 == "assign" {
  sub(/^assign /, "")
  sub(/=/, ",")
  add_references($0)
  next
}

$1 ~ /^(module|input|output|inout|wire|endmodule)$/ {
  next
}

# Count an instance and read its pins
{
  master = $1
  name = $2
  sub(/^\\/, "", name)
  rest = $0
  flop = master ~ /^sg13g2_s?df/
  spare = flop && name ~ /^spare_/
  if (spare) spares[name] = master
  else if (master ~ /^sg13g2_sdf/) scan++
  else if (flop) plain++
  while (match(rest, /\.[A-Za-z0-9_]+ ?\([^()]*\)/)) {
    connection = substr(rest, RSTART + 1, RLENGTH - 2)
    rest = substr(rest, RSTART + RLENGTH)
    pin = connection
    sub(/ ?\(.*/, "", pin)
    net = connection
    sub(/^[^(]*\(/, "", net)
    gsub(/^ +| +$/, "", net)
    add_references(net)
    if ((master == "sg13g2_tielo" && pin == "L_LO") || (master == "sg13g2_tiehi" && pin == "L_HI")) tie[net] = 1
    if (spare) pins[name, pin] = net
  }
}

# Check each spare's inputs and outputs
# Prints a line "fault TEXT" for each spare pin out of place, then the
# counts of spare flops (named spare_*), other scan flops and other flops
# without scan. The inputs come from the master's name, since the netlist
# leaves an unconnected pin out.
END {
  for (name in spares) {
    master = spares[name]
    inputs = "CLK D"
    if (master ~ /^sg13g2_sdf/) inputs = inputs " SCE SCD"
    if (master ~ /rb|bb/) inputs = inputs " RESET_B"
    if (master ~ /bb/) inputs = inputs " SET_B"
    count = split(inputs, wanted, " ")
    for (i = 1; i <= count; i++) {
      pin = wanted[i]
      if (!((name, pin) in pins) || pins[name, pin] == "") {
        print "fault " name "/" pin " unconnected"
      } else if (!(pins[name, pin] in tie)) {
        print "fault " name "/" pin " on " pins[name, pin] ", driven by no tie cell"
      }
    }
    for (key in pins) {
      split(key, part, SUBSEP)
      if (part[1] != name || (" " inputs " ") ~ (" " part[2] " ") || pins[key] == "") continue
      loads = references[pins[key]] - 1
      if (loads > 0) print "fault " name "/" part[2] " drives " loads (loads == 1 ? " load" : " loads") " on " pins[key]
    }
    spare_count++
  }
  print "flops " spare_count + 0 " " scan + 0 " " plain + 0
}
