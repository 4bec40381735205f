2147b78c104be3224a8ce9f8e5e721613a6a8ee13fb811240c786a6a1d6499de  final.def
6a456692136affb7dd3829757d9045def4863fef94ebf6fe5f52626cdec3a620  final.v
