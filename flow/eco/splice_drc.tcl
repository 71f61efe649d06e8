# DRC OF THE SPLICED WIRES
# The detailed router's own checker, over the area that the change reaches, on the spliced
# database and on the base it was made on. The router of the scratch session sees the held
# wiring only as fixed metal, and checks neither held wires against the new cells nor
# every rule between held and new wires, so the two reports are compared afterwards.
read_db $::env(ECO_DRC_DB)
set_thread_count $::env(ECO_THREADS)
drt::check_drc -output_file $::env(ECO_DRC_OUT) -box $::env(ECO_DRC_BOX)
