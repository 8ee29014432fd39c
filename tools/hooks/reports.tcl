# laypnr's own report of the worst late path of each register that misses.
report_failing_paths -format tsv -max_count 200 -file $build_dir/$stage/failing_paths.tsv
