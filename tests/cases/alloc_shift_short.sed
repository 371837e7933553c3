s/for (int e = 0; e < ALLOC_DEPTH - 1; e++)/for (int e = 0; e < ALLOC_DEPTH - 2; e++)/
