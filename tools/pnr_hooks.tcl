# Place and route tool settings

switch $::flow_stage {
  read_constraints {
    # The timer's warnings for a name that matches nothing and an exception left empty
    set ::unmatched_constraint {^\[WARNING STA-(0349|0351|0361|0363|0366|0471|3399)\]}
  }
  place {
    set_effort normal
    set_extraction_rules_file $::platform_dir/rcx_patterns.rules
  }
  cts {
    set_effort normal
    set_extraction_rules_file $::platform_dir/rcx_patterns.rules
  }
  cts_report {
    report_failing_paths -format tsv -max_count 200 -file $::out_dir/failing_paths.tsv
    report_failing_paths -format tsv -slack_max 1176 -max_count 20 -file $::out_dir/worst_paths.tsv
  }
  route {
    set_effort normal
    set_extraction_rules_file $::platform_dir/rcx_patterns.rules
  }
  final_report {
    report_failing_paths -format tsv -max_count 200 -file $::out_dir/failing_paths.tsv
    report_failing_paths -format tsv -slack_max 1176 -max_count 20 -file $::out_dir/worst_paths.tsv
  }
  place_report {
    report_failing_paths -format tsv -max_count 200 -file $::out_dir/failing_paths.tsv
    report_failing_paths -format tsv -slack_max 1176 -max_count 20 -file $::out_dir/worst_paths.tsv
  }
}
