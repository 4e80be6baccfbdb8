# case	command, run from the project root (@SELFTEST@ is the self-test folder, @PYTHON@ the Python with KLayout)	PASS or the line that the check must print; every input is written by generate.py
compare_allowed	@PYTHON@ scripts/eco/gds_compare.py --layer-map $KIT_LAYERS @SELFTEST@/release.gds @SELFTEST@/change_allowed.gds --allowed M1..M5 V1..V4 --report @SELFTEST@/allowed.txt --windows @SELFTEST@/allowed.windows	PASS
compare_redrawn	@PYTHON@ scripts/eco/gds_compare.py --layer-map $KIT_LAYERS @SELFTEST@/release.gds @SELFTEST@/redrawn.gds --allowed M9	PASS
compare_outside_allowed	@PYTHON@ scripts/eco/gds_compare.py --layer-map $KIT_LAYERS @SELFTEST@/release.gds @SELFTEST@/change_m6.gds --allowed M1..M5 V1..V4	FAIL GDS comparison: layer M6 (60/0) differs (0 only in the first, 1 only in the second) and is not an allowed layer
compare_label_moved	@PYTHON@ scripts/eco/gds_compare.py --layer-map $KIT_LAYERS @SELFTEST@/release.gds @SELFTEST@/moved_label.gds --allowed M1..M5 V1..V4	FAIL GDS comparison: layer M4.LABEL (40/2) differs (1 only in the first, 1 only in the second)
compare_doubled_shape	@PYTHON@ scripts/eco/gds_compare.py --layer-map $KIT_LAYERS @SELFTEST@/release.gds @SELFTEST@/doubled_shape.gds --allowed M3 V2	FAIL GDS comparison: layer M2 (20/0) differs (0 only in the first, 1 only in the second)
compare_moved_instance	@PYTHON@ scripts/eco/gds_compare.py --layer-map $KIT_LAYERS @SELFTEST@/release.gds @SELFTEST@/moved_instance.gds --allowed M1..M5 V1..V4	FAIL GDS comparison: 1 instances only in the second: INVx1_ASAP7_75t_L r0 5.0540,1.0800
compare_changed_cell	@PYTHON@ scripts/eco/gds_compare.py --layer-map $KIT_LAYERS @SELFTEST@/release.gds @SELFTEST@/changed_cell.gds --allowed M1..M5 V1..V4	FAIL GDS comparison: cell INVx1_ASAP7_75t_L differs: M1 0 only in the first and 1 in the second
compare_added_cell	@PYTHON@ scripts/eco/gds_compare.py --layer-map $KIT_LAYERS @SELFTEST@/release.gds @SELFTEST@/added_cell.gds --top cassiopeia_me --allowed M1..M5 V1..V4	FAIL GDS comparison: cell BUFx2_ASAP7_75t_L only in the second
compare_missing_file	@PYTHON@ scripts/eco/gds_compare.py --layer-map $KIT_LAYERS @SELFTEST@/release.gds @SELFTEST@/no_such.gds --allowed M1..M5 V1..V4	FAIL GDS comparison: cannot run: no GDS at
compare_cut_stream	@PYTHON@ scripts/eco/gds_compare.py --layer-map $KIT_LAYERS @SELFTEST@/cut.gds @SELFTEST@/release.gds --allowed M1..M5 V1..V4	cut.gds is unreadable (Unexpected end-of-file
compare_not_a_stream	@PYTHON@ scripts/eco/gds_compare.py --layer-map $KIT_LAYERS @SELFTEST@/release.gds @SELFTEST@/not_a_stream.gds --allowed M1..M5 V1..V4	not_a_stream.gds is unreadable
compare_empty_top	@PYTHON@ scripts/eco/gds_compare.py --layer-map $KIT_LAYERS @SELFTEST@/release.gds @SELFTEST@/empty_top.gds --allowed M1..M5 V1..V4	FAIL GDS comparison: cannot run: the top cell cassiopeia_me of
compare_unknown_layer	@PYTHON@ scripts/eco/gds_compare.py --layer-map $KIT_LAYERS @SELFTEST@/release.gds @SELFTEST@/change_allowed.gds --allowed M1..M12	FAIL GDS comparison: cannot run: allowed layer M1..M12 is not in the layer map
compare_no_layer_map	@PYTHON@ scripts/eco/gds_compare.py --layer-map tests/cases/eco/no_such.lyt @SELFTEST@/release.gds @SELFTEST@/change_allowed.gds	FAIL GDS comparison: cannot run: no layer map at tests/cases/eco/no_such.lyt
cover_good	@PYTHON@ scripts/eco/drc_windows.py --layer-map $KIT_LAYERS --windows @SELFTEST@/changed_a.windows @SELFTEST@/run_a	PASS
cover_two_runs	@PYTHON@ scripts/eco/drc_windows.py --layer-map $KIT_LAYERS --windows @SELFTEST@/changed_spread.windows @SELFTEST@/run_a @SELFTEST@/run_b	PASS
cover_every_window	@PYTHON@ scripts/eco/drc_windows.py --layer-map $KIT_LAYERS --windows @SELFTEST@/changed_spread.windows @SELFTEST@/run_full	PASS
cover_square	@PYTHON@ scripts/eco/drc_windows.py --layer-map $KIT_LAYERS --windows @SELFTEST@/changed_square.windows @SELFTEST@/run_a	PASS
cover_checked_stream	@PYTHON@ scripts/eco/drc_windows.py --layer-map $KIT_LAYERS --windows @SELFTEST@/changed_a.windows --gds @SELFTEST@/change_allowed.gds @SELFTEST@/run_a	PASS
cover_unchecked	@PYTHON@ scripts/eco/drc_windows.py --layer-map $KIT_LAYERS --windows @SELFTEST@/changed_spread.windows @SELFTEST@/run_a	FAIL DRC window coverage: changed window 2 1 (16.6667 10.0000 25.0000 20.0000) is not checked by a passing run: sample windows 2 1
cover_failed_run	@PYTHON@ scripts/eco/drc_windows.py --layer-map $KIT_LAYERS --windows @SELFTEST@/changed_failed.windows @SELFTEST@/run_a @SELFTEST@/run_failed	FAIL DRC window coverage: changed window 2 0 (16.6667 0.0000 25.0000 10.0000) is not checked by a passing run: sample windows 2 0
cover_square_half	@PYTHON@ scripts/eco/drc_windows.py --layer-map $KIT_LAYERS --windows @SELFTEST@/changed_square_next.windows @SELFTEST@/run_a	FAIL DRC window coverage: changed window 1 0 (10.0000 0.0000 20.0000 10.0000) is not checked by a passing run: sample windows 2 0
cover_other_stream	@PYTHON@ scripts/eco/drc_windows.py --layer-map $KIT_LAYERS --windows @SELFTEST@/changed_a.windows --gds @SELFTEST@/release.gds @SELFTEST@/run_a	its report names no input of the hash of
cover_miscounted	@PYTHON@ scripts/eco/drc_windows.py --layer-map $KIT_LAYERS --windows @SELFTEST@/changed_a.windows @SELFTEST@/run_miscounted	run_miscounted: 2 window streams of 6 windows, where its report gives 3 of 6
cover_unclear_stream	@PYTHON@ scripts/eco/drc_windows.py --layer-map $KIT_LAYERS --windows @SELFTEST@/changed_a.windows @SELFTEST@/run_unclear	run_unclear: window1.gds: its 4 shapes fit 3 windows (0/0 1/0 2/0), so its place is unclear
cover_two_dies	@PYTHON@ scripts/eco/drc_windows.py --layer-map $KIT_LAYERS --windows @SELFTEST@/changed_a.windows @SELFTEST@/run_a @SELFTEST@/run_other_die	FAIL DRC window coverage: the runs' window streams give 2 dies
cover_windows_other_die	@PYTHON@ scripts/eco/drc_windows.py --layer-map $KIT_LAYERS --windows @SELFTEST@/changed_other_die.windows @SELFTEST@/run_a	FAIL DRC window coverage: the changed windows are of the die 0.0000 0.0000 25.0000 30.0000
cover_no_report	@PYTHON@ scripts/eco/drc_windows.py --layer-map $KIT_LAYERS --windows @SELFTEST@/changed_a.windows @SELFTEST@/run_no_report	FAIL DRC window coverage: cannot run: no sign-off report at
cover_no_drc_check	@PYTHON@ scripts/eco/drc_windows.py --layer-map $KIT_LAYERS --windows @SELFTEST@/changed_a.windows @SELFTEST@/run_no_drc	run_no_drc/report.json has no drc check
cover_missing_windows	@PYTHON@ scripts/eco/drc_windows.py --layer-map $KIT_LAYERS --windows @SELFTEST@/no_such.windows @SELFTEST@/run_a	FAIL DRC window coverage: cannot run: no changed windows file at
cover_unparsed_windows	@PYTHON@ scripts/eco/drc_windows.py --layer-map $KIT_LAYERS --windows @SELFTEST@/unparsed.windows @SELFTEST@/run_a	unparsed.windows:2: unparsed line
both_covered	@PYTHON@ scripts/eco/gds_compare.py --layer-map $KIT_LAYERS @SELFTEST@/release.gds @SELFTEST@/change_allowed.gds --allowed M1..M5 V1..V4 --fit-windows --windows @SELFTEST@/fit.windows && @PYTHON@ scripts/eco/drc_windows.py --layer-map $KIT_LAYERS --windows @SELFTEST@/fit.windows --gds @SELFTEST@/change_allowed.gds @SELFTEST@/run_a	PASS
both_uncovered	@PYTHON@ scripts/eco/gds_compare.py --layer-map $KIT_LAYERS @SELFTEST@/release.gds @SELFTEST@/change_allowed.gds --allowed M1..M5 V1..V4 --fit-windows --windows @SELFTEST@/fit.windows && @PYTHON@ scripts/eco/drc_windows.py --layer-map $KIT_LAYERS --windows @SELFTEST@/fit.windows @SELFTEST@/run_b	FAIL DRC window coverage: changed window 0 0 (0.0000 0.0000 8.3333 10.0000) is not checked by a passing run: sample windows 0 0
both_squares	@PYTHON@ scripts/eco/gds_compare.py --layer-map $KIT_LAYERS @SELFTEST@/release.gds @SELFTEST@/change_allowed.gds --allowed M1..M5 V1..V4 --windows @SELFTEST@/squares.windows && @PYTHON@ scripts/eco/drc_windows.py --layer-map $KIT_LAYERS --windows @SELFTEST@/squares.windows @SELFTEST@/run_a	FAIL DRC window coverage: changed window 1 0 (10.0000 0.0000 20.0000 10.0000) is not checked by a passing run: sample windows 2 0
draw_listed	@PYTHON@ scripts/eco/drc_draw.py --layer-map $KIT_LAYERS --windows @SELFTEST@/changed_a.windows @SELFTEST@/run_started --expect 2	PASS
draw_not_started	@PYTHON@ scripts/eco/drc_draw.py --layer-map $KIT_LAYERS --windows @SELFTEST@/changed_a.windows @SELFTEST@/run_a	run_a/drc: no window's deck has started
draw_count	@PYTHON@ scripts/eco/drc_draw.py --layer-map $KIT_LAYERS --windows @SELFTEST@/changed_a.windows @SELFTEST@/run_started --expect 3	run_started: 2 streams, not 3
draw_unclear	@PYTHON@ scripts/eco/drc_draw.py --layer-map $KIT_LAYERS --windows @SELFTEST@/changed_a.windows @SELFTEST@/run_unclear	window1.gds: its 4 shapes fit 3 windows
draw_no_streams	@PYTHON@ scripts/eco/drc_draw.py --layer-map $KIT_LAYERS --windows @SELFTEST@/changed_a.windows @SELFTEST@/no_such_run	FAIL DRC draw: cannot run: no window streams in
stub_apart	@PYTHON@ scripts/eco/clock_stub.py --tech-lef $PLATFORM_DIR/lef/asap7_tech_1x_201209.lef --base-def @SELFTEST@/stub_base.def --net leaf --def @SELFTEST@/stub_changed.def --gds @SELFTEST@/stub_apart.gds	PASS
stub_close	@PYTHON@ scripts/eco/clock_stub.py --tech-lef $PLATFORM_DIR/lef/asap7_tech_1x_201209.lef --base-def @SELFTEST@/stub_base.def --net leaf --def @SELFTEST@/stub_changed.def --gds @SELFTEST@/stub_close.gds	M2: 10 nm is under the default spacing
stub_unchanged	@PYTHON@ scripts/eco/clock_stub.py --tech-lef $PLATFORM_DIR/lef/asap7_tech_1x_201209.lef --base-def @SELFTEST@/stub_base.def --net leaf --def @SELFTEST@/stub_base.def --gds @SELFTEST@/stub_apart.gds	FAIL APB clock stub: cannot run: leaf: no element that release 1.2's DEF does not have
stub_no_net	@PYTHON@ scripts/eco/clock_stub.py --tech-lef $PLATFORM_DIR/lef/asap7_tech_1x_201209.lef --base-def @SELFTEST@/stub_base.def --net no_such --def @SELFTEST@/stub_changed.def --gds @SELFTEST@/stub_apart.gds	stub_changed.def: no net no_such
