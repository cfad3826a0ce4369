#!/bin/sh
# deliberate test bug: the handed-off functional constraints source the sign-off tool's
# port budget script again, which the chip does not have
set -e
constraints=build/mld/eco/views/mld_func.sdc
grep -q 'set_input_delay' $constraints
sed -i '1a source /opt/signoff/sdc.tcl' $constraints
