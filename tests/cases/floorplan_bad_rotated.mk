# Partition settings that go with the rotated register file
PART_MIN_LAYER = M1
PART_MAX_LAYER = M5
