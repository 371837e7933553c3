/^ *\/\* estimate: .* \*\/$/d
