invert_error
