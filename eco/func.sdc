# SAO pins on the east half of the north edge, and the decoder's longer route at the top level
set sao_output_delay 480
set dec_input_delay 455

source constraints/func.sdc
