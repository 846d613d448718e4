# Cones of both copies in the flattened miter

# The age state of either copy reaches its urgent flag and no other output.
select -assert-count 1 w:u_gold.age_q w:u_gold.aged_q %u %co* w:gold_head_urgent %i
select -assert-none w:u_gold.age_q w:u_gold.aged_q %u %co* w:gold_* %i w:gold_head_urgent %d
select -assert-count 1 w:u_mutant.age_q w:u_mutant.aged_q %u %co* w:mutant_head_urgent %i
select -assert-none w:u_mutant.age_q w:u_mutant.aged_q %u %co* w:mutant_* %i w:mutant_head_urgent %d

# The urgent flag reads no staged or slot data.
select -assert-count 17 w:u_gold.stage_data_q w:u_gold.g_slot*.data_q %u w:u_gold.g_slot*.mask_q %u
select -assert-none w:gold_head_urgent %ci* w:u_gold.stage_data_q w:u_gold.g_slot*.data_q %u w:u_gold.g_slot*.mask_q %u %i
select -assert-count 17 w:u_mutant.stage_data_q w:u_mutant.g_slot*.data_q %u w:u_mutant.g_slot*.mask_q %u
select -assert-none w:mutant_head_urgent %ci* w:u_mutant.stage_data_q w:u_mutant.g_slot*.data_q %u w:u_mutant.g_slot*.mask_q %u %i
select -clear
