{
  "changes": []
}
