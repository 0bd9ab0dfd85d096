# Deliberate bad input for a product without spares: a copy of a level with one unplaced
# sg13g2_inv_2 named as a spare

read_db $::env(DB)
odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster sg13g2_inv_2] spare_00_inv_0
write_db $::env(BAD_DB)
puts "stray_spare: spare_00_inv_0 added"
