# Simulation signatures: 8192 random patterns on the cone leaves, evaluated
# through the cells' Liberty functions as bit vectors. Leaves draw their
# patterns from their own names, so both netlists see the same stimulus and
# nets with the same signature are candidates for the same function.
set signature_bits 8192
set signature_mask [expr {(1 << $signature_bits) - 1}]

# Registers, latches, clock gates, macros and lanes end a cone.
proc is_boundary {inst} {
  set master [$inst getMaster]
  return [expr {[$master isSequential] || [$master getType] ne "CORE"}]
}

proc leaf_signature {key} {
  set state 1469598103934665603
  foreach code [scan $key [string repeat %c [string length $key]]] {
    set state [expr {(($state ^ $code) * 1099511628211) & 0xFFFFFFFFFFFFFFFF}]
  }
  set value 0
  for {set word 0} {$word < $::signature_bits / 64} {incr word} {
    set state [expr {($state * 6364136223846793005 + 1442695040888963407) & 0xFFFFFFFFFFFFFFFF}]
    set value [expr {($value << 64) | ($state >> 1) ^ ($state << 7 & 0xFFFFFFFFFFFFFFFF)}]
  }
  return [expr {$value & $::signature_mask}]
}

# A Liberty function such as ((A1*A2)*A3)+(B1*B2) or !(A^B) becomes a Tcl
# expression over the array "in".
proc function_expression {function} {
  set text [string map {* & + | ! ~} $function]
  regsub -all {\m([A-Za-z][A-Za-z0-9_]*)\M} $text {$in(\1)} text
  regsub -all {(\$in\([^)]*\)|\))'} $text {~\1} text
  return $text
}

proc output_function {inst_master pin} {
  set key "$inst_master/$pin"
  if {![info exists ::output_functions($key)]} {
    set lib_pin [lindex [get_lib_pins */$key] 0]
    set function [get_property $lib_pin function]
    if {$function eq ""} {
      utl::error FLW 731 "$key has no function"
    }
    set ::output_functions($key) [function_expression $function]
  }
  return $::output_functions($key)
}

# Signature of a net, through combinational cells back to leaves, which
# is_leaf_output names or rejects. The answer is cached in the array sig.
proc net_signature {net} {
  global sig
  set name [$net getName]
  if {[info exists sig($name)]} {
    return $sig($name)
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    set bterms [$net getBTerms]
    if {[llength $bterms] == 0} {
      utl::error FLW 732 "net $name has no driver"
    }
    set sig($name) [leaf_signature "port [[lindex $bterms 0] getName]"]
    return $sig($name)
  }
  set inst [$driver getInst]
  set master [[$inst getMaster] getName]
  if {[is_boundary $inst]} {
    set sig($name) [leaf_signature "pin [$inst getName] [[$driver getMTerm] getName]"]
    return $sig($name)
  }
  array unset in
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      set input [$iterm getNet]
      if {$input eq "NULL"} {
        utl::error FLW 733 "[$inst getName] has an open input"
      }
      set in([[$iterm getMTerm] getName]) [net_signature $input]
    }
  }
  set function [output_function $master [[$driver getMTerm] getName]]
  if {$function eq "1"} {
    set function $::signature_mask
  }
  set value [expr $function]
  set sig($name) [expr {$value & $::signature_mask}]
  return $sig($name)
}
