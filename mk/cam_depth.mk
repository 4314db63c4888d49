CAM_DEPTH_WORK ?= build/cam_depth
CAM_DEPTHS ?= 8 16
CAM_DEPTH_CHECK = scripts/check_cam_depth.sh

.PHONY: check-cam-depth check-cam-depth-bad

# testbench at other CAM depths, on the base and on the revision
check-cam-depth: eco-sources
	@test -n "$(strip $(CAM_DEPTHS))" || { echo "check-cam-depth: ERROR no depth in CAM_DEPTHS" >&2; exit 1; }
	@status=0; for depth in $(CAM_DEPTHS); do \
		$(CAM_DEPTH_CHECK) --label base --depth $$depth --rtl rtl --bench tb/mre_engine_tb.sv \
			--work $(CAM_DEPTH_WORK)/base_$$depth || status=1; \
		$(CAM_DEPTH_CHECK) --label revision --depth $$depth --rtl $(ECO_WORK)/step2/rtl \
			--bench $(ECO_WORK)/step2/tb/mre_engine_tb.sv --work $(CAM_DEPTH_WORK)/revision_$$depth || status=1; \
	done; exit $$status

# The control port built without the top's depth reads 4 in the configuration register, which the
# bench must report at depth 8.
CAM_DEPTH_BAD = $(CAM_DEPTH_WORK)/unmended

check-cam-depth-bad:
	rm -rf $(CAM_DEPTH_BAD)
	mkdir -p $(CAM_DEPTH_BAD)
	cp -R rtl $(CAM_DEPTH_BAD)/rtl
	sed -i '/^  mre_ctrl_port #($$/ {N; N; s/^  mre_ctrl_port #(\n    \.CAM_DEPTH (CAM_DEPTH)\n  ) u_ctrl_port ($$/  mre_ctrl_port u_ctrl_port (/}' \
		$(CAM_DEPTH_BAD)/rtl/mre_engine.sv
	@grep -q '^  mre_ctrl_port u_ctrl_port ($$' $(CAM_DEPTH_BAD)/rtl/mre_engine.sv && \
		test "$$(diff rtl/mre_engine.sv $(CAM_DEPTH_BAD)/rtl/mre_engine.sv | grep -c '^[<>]')" = 4 || \
		{ echo "check-cam-depth-bad: ERROR the depth of u_ctrl_port was not taken out of $(CAM_DEPTH_BAD)/rtl/mre_engine.sv" >&2; exit 1; }
	! $(CAM_DEPTH_CHECK) --label unmended --depth 8 --rtl $(CAM_DEPTH_BAD)/rtl --work $(CAM_DEPTH_BAD)/depth_8 \
		> $(CAM_DEPTH_BAD)/check.log 2>&1
	cat $(CAM_DEPTH_BAD)/check.log
	! grep -q "^ERROR" $(CAM_DEPTH_BAD)/check.log
	grep -q "^FAIL cam_depth unmended, depth 8: test=resets" $(CAM_DEPTH_BAD)/check.log
	grep -q "^BENCH FAIL CAM depth 4, built with 8 " $(CAM_DEPTH_BAD)/check.log
