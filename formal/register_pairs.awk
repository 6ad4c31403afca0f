# writes a module whose all_equal compares every register and array of the list in the copies parent.u_mutant
# and parent.u_design, and whose rest_equal leaves out the names that match exclude. With stages set to a
# normalizer's path, the module also gives that normalizer's register stages in their order: the valid of
# each stage in both copies, and whether the two copies' stage registers are equal.
{
  names[NR] = $0
}

function index_of(name,    text) {
  if (!match(name, /g_(stage|step)\[[0-9]+\]/)) {
    return -1
  }
  text = substr(name, RSTART, RLENGTH)
  sub(/^g_(stage|step)\[/, "", text)
  sub(/\]$/, "", text)
  return text + 0
}

END {
  printf "module %s (\n", module
  if (stages != "") {
    printf "  output logic [7:0] stage_present,\n  output logic [7:0] stage_design_valid,\n"
    printf "  output logic [7:0] stage_mutant_valid,\n  output logic [7:0] stage_data_equal,\n"
  }
  printf "  output logic all_equal,\n  output logic rest_equal\n);\n\n"
  printf "  always_comb begin\n    all_equal  = 1'b1;\n    rest_equal = 1'b1;\n"
  count = 0
  for (i = 1; i <= NR; i++) {
    term = sprintf("%s.u_mutant.%s == %s.u_design.%s", parent, names[i], parent, names[i])
    printf "    all_equal  = all_equal && %s;\n", term
    if (exclude == "" || names[i] !~ exclude) {
      printf "    rest_equal = rest_equal && %s;\n", term
    }
    if (stages != "" && index(names[i], stages) == 1) {
      step = index_of(names[i])
      if (step >= 0 && !(step in seen)) {
        seen[step] = 1
        order[count++] = step
      }
    }
  }
  if (stages != "") {
    for (i = 0; i < count; i++) {
      for (j = i + 1; j < count; j++) {
        if (order[j] < order[i]) {
          swap = order[i]
          order[i] = order[j]
          order[j] = swap
        }
      }
      ordinal[order[i]] = i
    }
    printf "    stage_present      = 8'd0;\n    stage_design_valid = 8'd0;\n"
    printf "    stage_mutant_valid = 8'd0;\n    stage_data_equal   = 8'hff;\n"
    for (i = 1; i <= NR; i++) {
      if (index(names[i], stages) != 1) {
        continue
      }
      n = ordinal[index_of(names[i])]
      if (names[i] ~ /\.stage_valid$/) {
        printf "    stage_present[%d]      = 1'b1;\n", n
        printf "    stage_design_valid[%d] = %s.u_design.%s;\n", n, parent, names[i]
        printf "    stage_mutant_valid[%d] = %s.u_mutant.%s;\n", n, parent, names[i]
      } else {
        printf "    stage_data_equal[%d]   = stage_data_equal[%d] && %s.u_mutant.%s == %s.u_design.%s;\n", \
          n, n, parent, names[i], parent, names[i]
      }
    }
  }
  printf "  end\n\nendmodule\n"
}
