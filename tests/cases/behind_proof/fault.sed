s/release_next = candidate_reference + candidate_gap;/release_next = candidate_reference + candidate_gap + SEQ_BITS'(1);/
