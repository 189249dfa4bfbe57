# Top settings that route signals on the supply layers
export TOP_MIN_LAYER := M1
export TOP_MAX_LAYER := M9
