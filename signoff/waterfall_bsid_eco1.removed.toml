[frozen]
except = ["dummy_cell"]
