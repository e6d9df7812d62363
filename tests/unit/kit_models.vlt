`verilator_config
// The kit's cell and macro models are not ours to lint
lint_off -file "*/libs.ref/*"
